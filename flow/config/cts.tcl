# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, tree and post-tree repair settings
# ----------------------------------------------------------------------------

# ============================================================================
# clk_core trunk
# ============================================================================
set trunk_clock        clk_core
set trunk_cell         sg13g2_buf_16
set trunk_segment      600.0
set trunk_inset        10.0
set trunk_layers       Metal4-Metal5
set trunk_ndr          clock_trunk

# ============================================================================
# Tree below the tap
# ============================================================================
set tree_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root          sg13g2_buf_16
# The kit's fanout limit of 8 binds clock nets too
set tree_cluster_size  8
set tree_max_skew      0.25
set clock_gate_cells   {sg13g2_slgcp_1}

# The late change hangs new flops on the loop update's gated leaves, so that
# tree leaves one load free on each leaf.
set spare_gates        {u_loop.u_cg.u_cell}
set spare_cluster_size 7

# ============================================================================
# Repair after the tree
# ============================================================================
# Delay cells are freed for hold; the SRAM inputs need them at the slow corner.
set hold_cells         {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_margin        0.10
# Margin of the chain hops (scan data pins)
set scan_hold_margin   0.07
set cts_setup_margin   0.05
