# ----------------------------------------------------------------------------
# groute.tcl : global route, antenna repair and fill
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/floorplan.tcl
source $::env(FLOW_CONFIG)/place.tcl
source $::env(FLOW_CONFIG)/cts.tcl
source $::env(FLOW_CONFIG)/route.tcl
source flow/report.tcl
set build $::env(BUILD)

read_db $build/cts.odb
source $::env(RC_SETTINGS)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $repair_dont_use

source flow/spare_layers.tcl

# ============================================================================
# Global route
# ============================================================================
set_routing_layers -signal $signal_layers -clock $trunk_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations $congestion_rounds -congestion_report_file $build/groute_congestion.rpt -verbose

# ============================================================================
# Antennas
# ============================================================================
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Timing on global routes
# ============================================================================
estimate_parasitics -global_routing
report_stage groute

# ============================================================================
# Fill
# ============================================================================
filler_placement $fill_cells
check_placement -verbose
global_connect

write_guides $build/groute.guide
write_db  $build/groute.odb
write_def $build/groute.def
