# ----------------------------------------------------------------------------
# eco_load.tcl : metal-only change read back, timed and saved
# ----------------------------------------------------------------------------

source flow/kit.tcl
source flow/parasitics.tcl
source $::env(FLOW_CONFIG)/route.tcl
source flow/report.tcl
set build $::env(BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $build/routed.def
source $::env(RC_SETTINGS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The extraction reaches the timer only through a SPEF, as in the base repair.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/routed.spef
read_corner_parasitics $build/routed.spef
report_stage routed
report_checks -path_delay max -group_path_count 10 -format end > $build/routed_paths.txt
report_checks -path_delay max -path_group clk_core -format full_clock_expanded >> $build/routed_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $build/routed_paths.txt
check_antennas -report_file $build/eco_antenna.rpt

write_db $build/routed.odb

# Placement without fill, and the floorplan's figures, for the floorplan check
remove_fillers
write_def $build/placed.def
file copy -force $::env(BASE_BUILD)/floorplan.rpt $build/floorplan.rpt
