# ----------------------------------------------------------------------------
# eco_route.tcl : settings of the metal-only ECO route
# ----------------------------------------------------------------------------

# ============================================================================
# Global route
# ============================================================================
# Every held wire is a fixed shape in the scratch session, so the global router
# already sees the used tracks and keeps back only a little more.
set eco_layer_adjustments {
    Metal2  0.10
    Metal3  0.10
}
set eco_congestion_rounds  50

# ============================================================================
# Detailed route
# ============================================================================
set eco_route_iterations   64
set eco_route_time_limit   1800
set eco_route_rounds       3
