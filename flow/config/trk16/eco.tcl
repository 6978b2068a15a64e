# ----------------------------------------------------------------------------
# eco.tcl : repair settings on the routed database, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/eco.tcl
