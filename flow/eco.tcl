# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------

source flow/kit.tcl
source flow/parasitics.tcl
source $::env(FLOW_CONFIG)/floorplan.tcl
source $::env(FLOW_CONFIG)/place.tcl
source $::env(FLOW_CONFIG)/cts.tcl
source $::env(FLOW_CONFIG)/route.tcl
source $::env(FLOW_CONFIG)/eco.tcl
source flow/report.tcl
set build $::env(BUILD)

read_db $build/droute.odb
source $::env(RC_SETTINGS)
source flow/spare_layers.tcl

# The extraction reaches the timer only through a SPEF. Without the round trip
# every net that touches an SRAM pin was timed with no wire at all.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/eco_before.spef
read_corner_parasitics $build/eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $repair_dont_use
unset_dont_use $hold_cells
report_stage eco_before

# ============================================================================
# Repair on extracted wires
# ============================================================================
# Cells placed here are routed incrementally; the rest of the wiring stays.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization

# Function-mode hold first, with the scan data pins held out; the chain hops
# then get their own smaller margin, and only the hops under it are padded.
set scan_data [get_pins */SCD]
set_false_path -hold -to $scan_data
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
unset_path_exceptions -hold -to $scan_data
repair_hold_missed $scan_hold_margin $max_utilization

# Hold buffers are the weakest of the kit and can land far from an SRAM pin.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $build/eco_antenna.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/routed.spef
read_corner_parasitics $build/routed.spef
report_stage routed

write_db  $build/routed.odb
write_def $build/routed.def
