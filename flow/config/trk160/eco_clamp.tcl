# ----------------------------------------------------------------------------
# eco_clamp.tcl : settings of the rate clamp ECO stage, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/eco_clamp.tcl

# A block of twelve channel rows beside the loop-state mouth, as the
# derivative takes, left the grade's write data at -3.64 ns against -1.69 ns
# with the clamp placed at its target (run record 032), so the grade places
# it at its target.
set eco_clamp_rows        0
set eco_window_width      30.0
