# ----------------------------------------------------------------------------
# trk160_rate.sdc : rate write-back target of the 160 MHz grade's base layout
# ----------------------------------------------------------------------------
# Read after trk160_func.sdc by synthesis and the layout stages of the grade's
# base revision only; sign-off, the hand-off views and the ECO revision take
# trk160_func.sdc alone.
#
# The late change puts the rate clamp in front of u_loop.rate_new. In the
# block the clamp took 1.76 ns of the paths into rate_new (2.241 ns of setup
# slack before, 0.480 ns after), so the grade's base keeps 1.8 ns there: every
# path into the register is held to the period less 1.8 ns, and 0.1 ns more
# for the gap between the layout's estimate and sign-off's parasitics.

# Rate register data pins
set rate_new_pins [get_pins {u_loop.rate_new\[*\]*/D}]
set_max_delay [expr {6.25 - 1.8 - 0.1}] -to $rate_new_pins

# The paths out of the register keep the block's 1.5 ns (design
# specification, section 11.4), with the same 0.1 ns for sign-off's parasitics.
set rate_new_cells [get_cells {u_loop.rate_new\[*\]*}]
set_max_delay [expr {6.25 - 1.5 - 0.1}] -from $rate_new_cells
