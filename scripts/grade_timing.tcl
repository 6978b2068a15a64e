# ----------------------------------------------------------------------------
# grade_timing.tcl : every failing endpoint of a routed layout at one corner
# ----------------------------------------------------------------------------
# Reads a routed layout with the parasitics of one corner and a function-mode
# constraint file with propagated clocks, and writes one line for each endpoint
# whose worst setup or hold path fails: check, slack, start and end clocks,
# start and end points. scripts/grade_classes.py sorts them into classes.
# Each corner runs in a process of its own, so that no corner's delays leak
# into another's view. Exits 1 when a file is missing or no path is timed.

# A layout database before detailed routing (GRADE_DB) is timed on the
# parasitics of its global route, in the layout tool, at the slow corner.
if {[info exists ::env(GRADE_DB)]} {
    foreach name {GRADE_DB GRADE_SDC GRADE_OUT GRADE_CORNER} {
        if {![info exists ::env($name)]} { puts "grade_timing: $name is not set"; exit 1 }
    }
    source flow/kit.tcl
    read_db $::env(GRADE_DB)
    source $::env(RC_SETTINGS)
    set ::clock_tree_built 1
    read_sdc $::env(GRADE_SDC)
    estimate_parasitics -global_routing
} else {
    foreach name {GRADE_DEF GRADE_SPEF GRADE_SDC GRADE_LIBS GRADE_OUT GRADE_CORNER} {
        if {![info exists ::env($name)]} { puts "grade_timing: $name is not set"; exit 1 }
    }
    foreach file [list $::env(GRADE_DEF) $::env(GRADE_SPEF) $::env(GRADE_SDC)] {
        if {![file exists $file]} { puts "grade_timing: $file not found"; exit 1 }
    }
    foreach lib $::env(GRADE_LIBS) { read_liberty $lib }
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_def $::env(GRADE_DEF)
    read_spef $::env(GRADE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(GRADE_SDC)
}
set_propagated_clock [all_clocks]


set corner_args [expr {[info exists ::env(GRADE_DB)] ? [list -corner $::env(GRADE_CORNER)] : {}}]
set channel [open $::env(GRADE_OUT) w]
puts $channel "corner,check,slack,start_clock,end_clock,start,end"
set timed 0
foreach {check delay} {setup max hold min} {
    set worst_path [find_timing_paths {*}$corner_args -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $worst_path]} { puts "grade_timing: no $check path at $::env(GRADE_CORNER)"; exit 1 }
    puts "grade_timing: $::env(GRADE_CORNER) $check worst slack [format %.3f [get_property [lindex $worst_path 0] slack]]"
    incr timed
    set paths [find_timing_paths {*}$corner_args -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set start_clock [get_property $path startpoint_clock]
        set end_clock   [get_property $path endpoint_clock]
        set sc [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
        set ec [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
        puts $channel [format "%s,%s,%.4f,%s,%s,%s,%s" $::env(GRADE_CORNER) $check [get_property $path slack] \
            $sc $ec [get_full_name $start] [get_full_name $end]]
    }
    puts "grade_timing: $::env(GRADE_CORNER) $check [llength $paths] failing endpoints"
}
close $channel
if {!$timed} { puts "grade_timing: nothing timed"; exit 1 }
