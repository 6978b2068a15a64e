# ----------------------------------------------------------------------------
# trk_rate.sdc : rate write-back target of the block's base layout
# ----------------------------------------------------------------------------
# Read after trk_func.sdc by synthesis and the layout stages of the block's
# base revision only; sign-off, the hand-off views and the ECO revision take
# trk_func.sdc alone.
#
# The base keeps 1.5 ns of setup slack into and out of u_loop.rate_new for
# the late change (design specification, section 3.3). Left to the function
# constraints, the block's layout of the loop law of release 1.8 kept
# 1.422 ns into the register and 0.781 ns out of it at sign-off. Every path
# into and out of it is held to the period less 1.5 ns, as in the
# derivative (trk16_rate.sdc).

# Rate register data pins
set rate_new_pins [get_pins {u_loop.rate_new\[*\]*/D}]
set_max_delay [expr {7.142 - 1.5}] -to $rate_new_pins

# Paths out of the register
set rate_new_cells [get_cells {u_loop.rate_new\[*\]*}]
set_max_delay [expr {7.142 - 1.5}] -from $rate_new_cells
