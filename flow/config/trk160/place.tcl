# ----------------------------------------------------------------------------
# place.tcl : placement and repair settings, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/place.tcl

# ============================================================================
# Spare groups in the loop-state channels
# ============================================================================
# Placement repair at 6.25 ns put its buffers for the read-capture flops'
# outputs into the window at each loop-state channel's mouth, the only open
# sites in the channel's middle rows, and legalization pushed 34 of the two
# groups' cells out of the channels, 23 still with a window of 48 um (run
# record 031), so the spare logic is legalized first and held there through
# that repair.
set spares_held_in_repair 1

# ============================================================================
# Read-capture drivers and reset trees
# ============================================================================
# Each read-capture flop drives the channel through a buffer beside it
set capture_buffer_cell sg13g2_buf_8
# The reset trees that net repair builds at placement stay as built
set reset_tree_held 1

# Timing repair rebuffered the scan enable tree to a fanout of 10 on the
# mended RTL's netlist, so the tree is held through it
set scan_tree_held scan_en
