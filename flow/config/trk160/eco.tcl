# ----------------------------------------------------------------------------
# eco.tcl : repair settings on the routed database, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/eco.tcl
