# ----------------------------------------------------------------------------
# eco.tcl : repair settings on the routed database
# ----------------------------------------------------------------------------

set eco_setup_margin   0.02
# The SRAM inputs missed hold by up to 0.04 ns at sign-off with 0.02 here.
set eco_hold_margin    0.10
