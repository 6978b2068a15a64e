# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing settings, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/route.tcl
