# ----------------------------------------------------------------------------
# grid.tcl : power grid settings, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/grid.tcl
