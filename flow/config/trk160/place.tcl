# ----------------------------------------------------------------------------
# place.tcl : placement and repair settings, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/place.tcl
