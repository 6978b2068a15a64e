# ----------------------------------------------------------------------------
# place.tcl : placement and repair settings
# ----------------------------------------------------------------------------

# ============================================================================
# Global placement
# ============================================================================
set place_density      0.60

# ============================================================================
# Tie cells
# ============================================================================
# Constant SRAM pins share a tie of their level with at most this many pins,
# spread over at most this much of the pin edge. No pin lies farther than the
# reach from its tie.
set sram_tie_cells     {low sg13g2_tielo high sg13g2_tiehi}
set sram_tie_loads     8
set sram_tie_span      180.0
set sram_tie_reach     110.0

# ============================================================================
# Repair
# ============================================================================
# Cells that repair must not use: scan flops come only from the swap, clock
# gates only from the RTL, and delay cells are kept for hold repair
set repair_dont_use    {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_dfrbp_2
                        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set setup_margin       0.05
set max_utilization    70

# Net repair keeps a fifth of each slew and load limit in hand for the wire
# that routing adds; a length limit would only cut nets that meet every limit.
set repair_slew_margin 20
set repair_cap_margin  20
set repair_max_wire    0
# Timing-driven placement keeps the repairs of its late pass (overflow 0.18)
# alone: those of its early pass (0.29) split each lane in two.
set placement_keep_repair 0.2
