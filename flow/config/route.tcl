# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing settings
# ----------------------------------------------------------------------------

# ============================================================================
# Global route
# ============================================================================
# Capacity kept back on each layer; a crowded Metal2 slows the detailed router most.
# Metal3 keeps back less than Metal2, because the loop-state channels carry about
# 300 pin nets out through 110 um on Metal3 and Metal5 alone.
set layer_adjustments {
    Metal2  0.65
    Metal3  0.40
    Metal4  0.15
    Metal5  0.15
}
set congestion_rounds  100

# ============================================================================
# Antennas and fill
# ============================================================================
set antenna_diode      sg13g2_antennanp
set antenna_margin     10
# Decap cells break the kit's rule M1.b, so the rows get plain fill only.
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Detailed route
# ============================================================================
set route_iterations   64
set route_time_limit   5400
