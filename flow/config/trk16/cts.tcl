# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, tree and post-tree repair settings, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/cts.tcl
