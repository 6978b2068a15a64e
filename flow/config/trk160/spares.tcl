# ----------------------------------------------------------------------------
# spares.tcl : spare cell types, clusters and grid, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/spares.tcl



# ============================================================================
# Groups in the loop-state channels
# ============================================================================
# The channel group's 30 cells take about 46 um of each of its two rows, so
# the window is as wide as the derivative's: at the block's 40 um the first
# legalization put three cells outside the channel (run record 031)
set spare_channel_width 48.0
