# ----------------------------------------------------------------------------
# global.tcl : first global placement
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/place.tcl
set build $::env(BUILD)

read_db $build/scan_swap.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)
set_dont_use $repair_dont_use

global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow $placement_keep_repair

write_db  $build/global.odb
write_def $build/global.def
