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
