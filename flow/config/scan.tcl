# ----------------------------------------------------------------------------
# scan.tcl : scan settings, read by the floorplan and scan stages
# ----------------------------------------------------------------------------

# Flop and its scan twin (SCD, SCE added; pins otherwise alike)
set scan_twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

# Chains by clock; port index i is scan_in[i] and scan_out[i]
set scan_chains {
    clk_core {0 1 2 3 4 5 6}
    hclk     {7}
}
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out

# Largest spread of clk_core chain lengths, as a share of the longest
set scan_balance      0.10

# Width of the serpentine columns that order each chain
set scan_column_width 60.0
