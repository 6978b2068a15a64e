# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing settings, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/route.tcl
