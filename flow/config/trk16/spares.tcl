# ----------------------------------------------------------------------------
# spares.tcl : spare cell types, clusters and grid, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/spares.tcl

# ============================================================================
# Loop-state channel groups
# ============================================================================
# The channel group's 30 cells take about 46 um of each of its two rows, so
# the window is widened to hold them all; the block's 40 um left two cells to
# the legalizer, which here put one outside the channel.
set spare_channel_width 48.0

# ============================================================================
# Grid
# ============================================================================
# A grid point within half a pitch of a cluster or a channel group is dropped
# as well, since that group already serves it. This keeps the spare share of
# the larger die under 3%: 60 grid groups stay of the 63 that the block's
# rule gives here, and the floorplan check holds the grid to them. The rate
# cluster follows the rate registers, which the derivative's rate target
# draws towards the loop-state channel, so it now serves a third point.
set spare_grid_clear_of_change 1
set spare_grid_min_groups      60
