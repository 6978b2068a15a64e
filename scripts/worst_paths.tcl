# ----------------------------------------------------------------------------
# worst_paths.tcl : ten worst setup paths of each clock
# ----------------------------------------------------------------------------
# Reads the routed layout with sign-off's slow parasitics and the function
# constraints with propagated clocks, and lists for each clock the ten worst
# endpoints with their start, slack and logic depth (cells on the data path).

set def_file    $::env(PATHS_DEF)
set spef_file   $::env(PATHS_SPEF)
set sdc_file    $::env(PATHS_SDC)
set report_file $::env(PATHS_REPORT)
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file exists $file]} { puts "worst_paths: $file not found"; exit 1 }
}

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set channel [open $report_file w]
puts $channel [format "%-8s %8s %5s  %-48s %s" clock slack depth start end]
foreach clock {clk_core hclk} {
    set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -path_group $clock]
    if {![llength $paths]} { puts "worst_paths: no path of $clock"; exit 1 }
    foreach path $paths {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
        set depth [expr {[llength [lsort -unique $cells]] - 1}]
        puts $channel [format "%-8s %8.3f %5d  %-48s %s" $clock [get_property $path slack] $depth \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $channel
puts [string trimright [read [set in [open $report_file]]]]
close $in
