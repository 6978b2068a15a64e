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

# ============================================================================
# Cluster of the loop-state write data
# ============================================================================
# The loop-state write flops stand at their pins, along some 785 um of each
# macro's edge, and the logic that feeds them at the channel mouths; the
# cluster for a change to the write data takes the address flops at the mouth
# as its anchor (at state_din[188], 1,975 um east, it found no room within its
# 200 um reach, run record 032)
dict set spare_clusters state anchor {u_loop.state_addr[}
dict set spare_clusters state clock  {u_loop.state_addr[0]$}
