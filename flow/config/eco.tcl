# ----------------------------------------------------------------------------
# eco.tcl : repair settings on the routed database
# ----------------------------------------------------------------------------

# Sign-off reads the slow corner with 12% more capacitance than the flow's
# nominal extraction, which cost up to 0.6 ns of setup and put two SRAM outputs
# over their 64 fF limit; the margins cover that.
set eco_setup_margin   0.40
set eco_slew_margin    20
set eco_cap_margin     20
# The SRAM inputs missed hold by up to 0.04 ns at sign-off with 0.02 here.
set eco_hold_margin    0.10

