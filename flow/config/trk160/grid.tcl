# ----------------------------------------------------------------------------
# grid.tcl : power grid settings, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/grid.tcl
