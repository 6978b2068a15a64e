# ----------------------------------------------------------------------------
# detail.tcl : port buffers, repair and detailed placement
# ----------------------------------------------------------------------------

source flow/kit.tcl
source flow/config/place.tcl
source flow/report.tcl
set build $::env(BUILD)

read_db $build/scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)
set_dont_use $repair_dont_use
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports passes over inputs under case analysis, so these get theirs here.
foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set loads [lsearch -all -inline -not -exact [get_pins -of_objects $net] $port]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $loads]]]]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name "[get_name $port]_buffer" -net_name "[get_name $port]_buffered"
}

# Port buffers are named after their port, bus bit included, which SPEF and
# LVS readers then take for a bus bit: the brackets are dropped.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {^[^\\]*\[[0-9]+\]_buffer} [$object getName]]} {
        $object rename [string map {[ _ ] {}} [$object getName]]
    }
}

# ============================================================================
# Repair
# ============================================================================
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement

# Spare logic and its ties keep the place that legalization gave them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} { $inst setPlacementStatus FIRM }
}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage placed

write_db  $build/placed.odb
write_def $build/placed.def
