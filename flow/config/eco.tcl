# ----------------------------------------------------------------------------
# eco.tcl : repair settings on the routed database
# ----------------------------------------------------------------------------

# The repair reads each corner's capacitance as sign-off scales it. The
# margins cover the rest, since sign-off extracts the layout again, and they
# once kept two SRAM outputs under their 64 fF limit.
set eco_setup_margin   0.40
set eco_slew_margin    20
set eco_cap_margin     20
# The SRAM inputs missed hold by up to 0.04 ns at sign-off with 0.02 here.
set eco_hold_margin    0.10

