# ----------------------------------------------------------------------------
# eco_clamp.tcl : settings of the rate clamp ECO stage, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/eco_clamp.tcl
