# ----------------------------------------------------------------------------
# eco_clamp.tcl : settings of the rate clamp ECO stage, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/eco_clamp.tcl

# ============================================================================
# Placement
# ============================================================================
# The clamp's target lies at the loop-state channel's mouth, which the
# write-side and capture flops crowd: in a trial on the first routed base its
# cells stood up to 101.7 um from it and the worst path took 8.30 ns through
# 13 drive-1 cells (run record 031). As in the derivative, the clamp takes a
# block of windows in the twelve blocked channel rows nearest to its target.
set eco_clamp_rows        12
set eco_window_width      60.0
