# ----------------------------------------------------------------------------
# trk16_rate.sdc : rate write-back target of the derivative's base layout
# ----------------------------------------------------------------------------
# Read after trk_func.sdc by synthesis and the layout stages of the
# derivative's base revision only; sign-off, the hand-off views and the ECO
# revision take trk_func.sdc alone.
#
# The base keeps 1.5 ns of setup slack into and out of u_loop.rate_new for
# the late change (design specification, section 3.3). Left to the function
# constraints, the derivative's layout of the mended loop kept 1.232 ns into
# the register and 0.595 ns out of it. Every path into and out of it is held
# to the period less 1.5 ns. The layout keeps 2.0 ns or more with that, and
# the grade's further 0.1 ns left u_loop.rate_sum[23] 0.039 ns short with
# sign-off's parasitics, so the derivative takes none.

# Rate register data pins
set rate_new_pins [get_pins {u_loop.rate_new\[*\]*/D}]
set_max_delay [expr {7.142 - 1.5}] -to $rate_new_pins

# Paths out of the register
set rate_new_cells [get_cells {u_loop.rate_new\[*\]*}]
set_max_delay [expr {7.142 - 1.5}] -from $rate_new_cells
