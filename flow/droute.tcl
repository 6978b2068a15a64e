# ----------------------------------------------------------------------------
# droute.tcl : detailed route of the signal nets
# ----------------------------------------------------------------------------

source flow/kit.tcl
source flow/parasitics.tcl
source $::env(FLOW_CONFIG)/floorplan.tcl
source $::env(FLOW_CONFIG)/route.tcl
source flow/report.tcl
set build $::env(BUILD)

read_db $build/groute.odb
source $::env(RC_SETTINGS)
source flow/spare_layers.tcl

# ============================================================================
# Detailed route
# ============================================================================
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/droute_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $build/droute_antenna.rpt

# ============================================================================
# Timing on extracted wires
# ============================================================================
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/droute.spef
read_corner_parasitics $build/droute.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage droute

write_db  $build/droute.odb
write_def $build/droute.def
