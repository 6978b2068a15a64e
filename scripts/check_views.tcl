# ----------------------------------------------------------------------------
# check_views.tcl : port timing of the routed block at one corner
# ----------------------------------------------------------------------------

set corner     $::env(CHECK_CORNER)
set transition $::env(CHECK_TRANSITION)
set load       $::env(CHECK_LOAD)
set table_file $::env(CHECK_TABLE)
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
    if {![file exists $::env($name)]} { puts "$::env($name) not found"; exit 1 }
}

# ============================================================================
# Corner and layout
# ============================================================================
foreach lib $::env([dict get {slow SLOW_LIBS typ TYP_LIBS fast FAST_LIBS} $corner]) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# ============================================================================
# Clocks, modes and exceptions of the view's SDC
# ============================================================================
# Port delays, loads, drivers and uncertainty stay out, as they do in a timing
# model, where the chip supplies them. The derates stay for setup and hold,
# which the model gives with the block's own on-chip variation.
set left_out {set_input_delay set_output_delay set_load set_driving_cell set_clock_uncertainty}
set channel [open $::env(CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set sdc_file [file rootname $table_file].sdc
set channel [open $sdc_file w]
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)} $line - command] && $command in $left_out} continue
    puts $channel $line
}
close $channel
read_sdc $sdc_file

set_input_transition $transition [all_inputs]
set_load $load [all_outputs]
set clocks [lmap clock [all_clocks] { get_name $clock }]
set table [open $table_file w]

# ============================================================================
# Setup and hold of inputs
# ============================================================================
# Each input is launched at the edge of the clock that captures it, so that no
# crossing exception between the two clocks applies. A check is the data delay
# less the clock delay to the register, plus the register's own setup time, or
# the reverse for hold.
set inputs [all_inputs -no_clocks]
foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        foreach edge {rise fall} {
            set worst [dict create]
            foreach end [find_timing_paths -path_delay min_max -${edge}_from $port -group_path_count 100000 -endpoint_path_count 1] {
                set capture [$end target_clk]
                if {$capture eq "NULL" || [get_name $capture] ne $clock} continue
                set data    [$end data_arrival_time]
                set latency [$end target_clk_delay]
                if {[$end min_max] eq "max"} {
                    set kind setup
                    set value [expr {$data - $latency + [$end margin]}]
                } else {
                    set kind hold
                    set value [expr {$latency - $data + [$end margin]}]
                }
                if {![dict exists $worst $kind] || $value > [dict get $worst $kind]} { dict set worst $kind $value }
            }
            dict for {kind value} $worst {
                puts $table [format "%s %s %s %s %.6f" $kind [get_name $port] $clock $edge [expr {$value * 1e9}]]
            }
        }
    }
    unset_input_delay -clock [get_clocks $clock] $inputs
}

# ============================================================================
# Clock to output, early and late
# ============================================================================
# These arcs are nominal in the model, and the chip derates them as it does
# its own cells.
unset_timing_derate
foreach port [all_outputs] {
    foreach clock $clocks {
        foreach edge {rise fall} {
            foreach end [find_timing_paths -unconstrained -path_delay min_max -from [get_clocks $clock] -${edge}_to $port] {
                set kind [expr {[$end min_max] eq "max" ? "late" : "early"}]
                puts $table [format "%s %s %s %s %.6f" $kind [get_name $port] $clock $edge [expr {[$end data_arrival_time] * 1e9}]]
            }
        }
    }
}

close $table
