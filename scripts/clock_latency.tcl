# ----------------------------------------------------------------------------
# clock_latency.tcl : clk_core insertion delay and skew, routed
# ----------------------------------------------------------------------------
# One session for each mode and corner, since a pin's arrival is read over all
# corners that a session holds. The report is appended to.

set clock       clk_core
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set def_file    $::env(CLOCK_DEF)
set mode        $::env(CLOCK_MODE)
set corner      $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set max_latency [expr {[info exists ::env(CLOCK_MAX_LATENCY)] ? $::env(CLOCK_MAX_LATENCY) : 2.7}]
set max_skew    [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]
file mkdir [file dirname $report_file]

# ============================================================================
# Corner and layout
# ============================================================================
# The kit's extraction rules are nominal. Slow and fast take the capacitance
# 12% higher and lower, the spread of the kit's other rule sets.
set libraries   [dict get {slow SLOW_LIBS typ TYP_LIBS fast FAST_LIBS} $corner]
set scale       [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]

foreach lib $::env($libraries) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $def_file

# The nominal extraction is made once and shared by every session of the run.
set nominal [file dirname $report_file]/clock_latency_nominal.spef
if {![file exists $nominal] || [file mtime $nominal] < [file mtime $def_file]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal.part
    file rename -force $nominal.part $nominal
}
set channel [open $nominal]
set text [read $channel]
close $channel
set spef [file rootname $report_file]_$corner.spef
set channel [open $spef w]
puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $channel
read_spef $spef

# ============================================================================
# Constraints of the mode, without derates
# ============================================================================
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# ============================================================================
# Sinks
# ============================================================================
# Every register and macro clock pin that the clock reaches; a clock gate's own
# clock pin starts a branch and is no sink.
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $clock_gate_cells} continue
    lappend sinks $pin
}
if {![llength $sinks]} {
    error "no sink of $clock found in $def_file"
}

# ============================================================================
# Arrival at each sink
# ============================================================================
set earliest {}
set latest   {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$latest eq ""   || $arrival > [lindex $latest 0]}   { set latest   [list $arrival [get_full_name $pin]] }
}
set latency [lindex $latest 0]
set skew    [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set verdict [expr {$latency <= $max_latency && $skew <= $max_skew ? "PASS" : "FAIL"}]

# ============================================================================
# SRAM clock lead
# ============================================================================
# With CLOCK_MIN_LEAD set, each SRAM clock pin must arrive at least that much
# ahead of the mean arrival at the flops that capture its read data, at the
# slow corner of function mode, where the reads are timed.
# The flops that an SRAM output reaches through at most DEPTH buffers or
# inverters, read from the netlist (the timer here has no fanout command)
proc capture_flops {pin depth} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return {} }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set ref  [get_property $cell ref_name]
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]]} {
            lappend found $cell
        } elseif {$depth > 0 && [regexp {^sg13g2_(buf|inv)_} $ref]} {
            foreach next [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend found {*}[capture_flops $next [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set lead_lines {}
if {[info exists ::env(CLOCK_MIN_LEAD)] && $mode eq "func" && $corner eq "slow"} {
    set min_lead $::env(CLOCK_MIN_LEAD)
    set macros 0
    foreach clock_pin $sinks {
        set macro [get_cells -of_objects $clock_pin]
        if {![string match RM_IHPSG13_* [get_property $macro ref_name]]} continue
        set port [string index [get_property $clock_pin lib_pin_name] 0]
        set outputs [get_pins -quiet -of_objects $macro -filter "direction == output && lib_pin_name =~ ${port}_DOUT*"]
        set captures {}
        foreach output $outputs {
            foreach flop [capture_flops $output 3] {
                set flop_clock [get_pins -quiet -of_objects $flop -filter "direction == input && name == CLK"]
                if {[llength $flop_clock]} { lappend captures [lindex $flop_clock 0] }
            }
        }
        if {![llength $captures]} continue
        incr macros
        set total 0.0
        foreach pin $captures { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
        set mean  [expr {$total / [llength $captures]}]
        set lead  [expr {$mean - [get_property $clock_pin arrival_max_rise]}]
        set lead_verdict [expr {$lead >= $min_lead ? "PASS" : "FAIL"}]
        if {$lead_verdict eq "FAIL"} { set verdict FAIL }
        lappend lead_lines [format "%-4s %-5s %-4s lead %6.3f ns (min %.2f)  %s, %d capture flops at %.3f ns" \
            $lead_verdict $mode $corner $lead $min_lead [get_full_name $clock_pin] [llength $captures] $mean]
    }
    if {!$macros} {
        lappend lead_lines [format "FAIL %-5s %-4s lead: no SRAM clock pin with capture flops found" $mode $corner]
        set verdict FAIL
    }
}

set report [open $report_file a]
foreach line $lead_lines { puts $report $line }
puts $report [format "%-4s %-5s %-4s sinks %5d  insertion %6.3f ns (max %.2f)  skew %6.3f ns (max %.2f)  earliest %s  latest %s" \
    $verdict $mode $corner [llength $sinks] $latency $max_latency $skew $max_skew [lindex $earliest 1] [lindex $latest 1]]
close $report
exit [expr {$verdict ne "PASS"}]
