# ----------------------------------------------------------------------------
# eco_clamp.tcl : settings of the rate clamp ECO stage, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/eco_clamp.tcl

# ============================================================================
# Placement
# ============================================================================
# The clamp's target lies west of the southeast stack, where the rate
# registers' neighbours leave no room: legalization spread its 128 cells over
# some 200 um and each of its nets grew to 0.05 to 0.08 pF. The clamp takes a
# block of windows 60 um wide in the twelve blocked channel rows nearest to
# its target instead, about 2,700 um2 for some 1,200 um2 of cells.
set eco_clamp_rows        12
set eco_window_width      60.0
