# ----------------------------------------------------------------------------
# eco_route.tcl : settings of the metal-only ECO route, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/eco_route.tcl
