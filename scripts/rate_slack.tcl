# ----------------------------------------------------------------------------
# rate_slack.tcl : setup slack into and out of the loop's rate register
# ----------------------------------------------------------------------------
# The Doppler-rate clamp of the late change sits on the rate register
# u_loop.rate_new, and the architecture keeps 1.5 ns of setup slack at the
# slow corner on the paths into it and out of it. This script reads the routed
# layout with sign-off's own parasitics of the slow corner, the function-mode
# constraints with propagated clocks, and reports the worst slack of each set.
# It exits 1 when either is below the target, when no path is found, or when
# a file is missing.

set def_file    $::env(RATE_DEF)
set spef_file   $::env(RATE_SPEF)
set sdc_file    $::env(RATE_SDC)
set report_file $::env(RATE_REPORT)
set target      [expr {[info exists ::env(RATE_MIN_SLACK)] ? $::env(RATE_MIN_SLACK) : 1.5}]
# The paths out of the register may have a target of their own
set target_out  [expr {[info exists ::env(RATE_MIN_SLACK_OUT)] ? $::env(RATE_MIN_SLACK_OUT) : $target}]
set register    u_loop.rate_new

foreach file [list $def_file $spef_file $sdc_file] {
    if {![file exists $file]} { puts "FAIL rate_slack: $file not found"; exit 1 }
}
file mkdir [file dirname $report_file]

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $def_file
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The register's bits, by the name that synthesis keeps for them.
set cells [get_cells -quiet "${register}\[*\]*"]
if {![llength $cells]} { puts "FAIL rate_slack: no cell of $register in $def_file"; exit 1 }
set data_pins  [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
set clock_pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == CLK"]
if {![llength $data_pins] || ![llength $clock_pins]} {
    puts "FAIL rate_slack: $register has no D or CLK pins"; exit 1
}

set channel [open $report_file w]
puts $channel "# rate register $register, [llength $cells] bits, slow corner, target $target ns into, $target_out ns out of"
set failed 0
foreach {name option pins goal} [list into -to $data_pins $target out_of -from $clock_pins $target_out] {
    set paths [find_timing_paths $option $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts $channel "FAIL $name no path found"
        set failed 1
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= $goal ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts $channel [format "%s %-7s slack %.3f ns  from %s  to %s" $verdict $name $slack $start $end]
    report_checks $option $pins -path_delay max -format full_clock_expanded -digits 3 > [file rootname $report_file]_$name.txt
}
close $channel
puts [string trimright [read [set in [open $report_file]]]]
close $in
exit $failed
