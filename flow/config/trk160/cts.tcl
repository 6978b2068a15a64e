# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, tree and post-tree repair settings, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/cts.tcl

# ============================================================================
# SRAM clock lead
# ============================================================================
# Each SRAM clock pin skips its leaf buffer, so that the macro's clock arrives
# one buffer ahead of its capture flops (0.10 to 0.20 ns at the slow corner)
set macro_clock_lead 1
# Lead that the clock check holds every SRAM clock pin to, routed, against
# the mean arrival at its capture flops
set macro_clock_min_lead 0.10

# ============================================================================
# Tree below the tap
# ============================================================================
# The read-capture flops in the southeast channels lie far from the rest of
# their trees; at the block's 0.25 ns the tree builder left 0.75 ns between
# the tap tree's sinks and 0.39 ns within the loop's gated tree, and at
# 0.10 ns 0.38 and 0.26 ns (run record 031)
set tree_max_skew      0.10



# ============================================================================
# Write clock
# ============================================================================
# The flops that drive SRAM inputs are clocked one buffer below their leaf,
# which serves part of the macro inputs' hold (run record 032). Three
# buffers of drive 4 served most of it but took the latest sink to 2.821 ns
# and the skew to 1.061 ns at the slow corner, against 2.7 and 0.6 ns.
set write_clock_stages 1
set write_clock_buffer sg13g2_buf_8
