# ----------------------------------------------------------------------------
# place.tcl : placement and repair settings
# ----------------------------------------------------------------------------

# ============================================================================
# Global placement
# ============================================================================
set place_density      0.60

# ============================================================================
# Repair
# ============================================================================
# Cells that repair must not use: scan flops come only from the swap, clock
# gates only from the RTL, and delay cells are kept for hold repair
set repair_dont_use    {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_dfrbp_2
                        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set setup_margin       0.05
set max_utilization    70
