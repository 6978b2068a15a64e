# ----------------------------------------------------------------------------
# scan_hold.tcl : hold of chain hops and SRAM inputs, by clock leaf
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/scan.tcl
source $::env(FLOW_CONFIG)/cts.tcl
set out $::env(SCAN_HOLD_OUT)
file mkdir $out

read_db $::env(SCAN_HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(SCAN_HOLD_SDC)
source $::env(RC_SETTINGS)
# A routed layout is timed on its extracted SPEF, anything earlier on placement
if {[info exists ::env(SCAN_HOLD_SPEF)] && $::env(SCAN_HOLD_SPEF) ne ""} {
    read_spef $::env(SCAN_HOLD_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]
set corners {fast typ slow}

proc location {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# ============================================================================
# Clock leaf and tree of a clock pin
# ============================================================================
# The leaf is the cell that drives the clock pin's net. The tree is the clock
# gate above it, or the clock port for a free-running tree.
proc clock_place {iterm} {
    set net  [$iterm getNet]
    set from [driver $net]
    set leaf [expr {$from eq "NULL" ? [[lindex [$net getBTerms] 0] getName] : [[$from getInst] getName]}]
    set tree ""
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
                return [list $leaf [expr {$tree eq "" ? $port : $tree}] $port]
            }
        }
        set from [driver $net]
        if {$from eq "NULL"} { return [list $leaf undriven undriven] }
        set inst [$from getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::clock_gate_cells && $tree eq ""} { set tree [$inst getName] }
        set input "NULL"
        foreach candidate [$inst getITerms] {
            set name [[$candidate getMTerm] getName]
            if {$master in $::clock_gate_cells && $name ne "CLK"} continue
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && ![[$candidate getNet] isSpecial]} { set input $candidate }
        }
        if {$input eq "NULL"} { return [list $leaf "$master [$inst getName]" undriven] }
        set net [$input getNet]
    }
}

# ============================================================================
# Chains, walked from scan_in through buffers, inverters and delay cells
# ============================================================================
proc chain_next {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::scan_masters} {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found [list flop $inst] }
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    if {[llength $found] != 1} { error "[llength $found] chain elements follow net [$net getName]" }
    return [lindex $found 0]
}

set hops {}
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        set port [$block findBTerm "$scan_in_port\[$index\]"]
        set net [$port getNet]
        set previous $port
        set position 0
        while {1} {
            lassign [chain_next $net] kind next
            if {$kind eq "port"} break
            lappend hops [list $index $position $previous $next]
            set previous $next
            incr position
            set net [[$next findITerm Q] getNet]
        }
    }
}
puts "hops [llength $hops]"

# ============================================================================
# Hold at each scan data pin, one path each, at every corner
# ============================================================================
# Launch and capture arrivals come with their derates; the launch arrival is
# that of the path's first point, the clock pin, and the capture side holds the
# clock's edge time as well, which is zero for hold.
proc worst_paths {pins corner} {
    set result {}
    foreach end [find_timing_paths -path_delay min -corner $corner -to $pins \
                     -group_path_count [expr {[llength $pins] * 2}] -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set launch [expr {[get_property [lindex [get_property $end points] 0] arrival] * 1e-9}]
        dict set result $pin [list [$end slack] $launch [$end target_clk_arrival] [$end check_crpr] \
                                  [get_full_name [get_property $end startpoint]]]
    }
    return $result
}

set scd_pins [lmap hop $hops { sta::db_to_sta [[lindex $hop 3] findITerm SCD] }]
foreach corner $corners {
    set timing($corner) [worst_paths $scd_pins $corner]
}

set csv [open $out/scan_hops.csv w]
set columns {chain position launch capture launch_leaf capture_leaf same_leaf launch_tree capture_tree launch_clock capture_clock distance_um}
foreach corner $corners { lappend columns ${corner}_slack ${corner}_launch ${corner}_capture ${corner}_crpr }
puts $csv [join $columns ,]
set unmatched 0
foreach hop $hops {
    lassign $hop index position launch capture
    lassign [clock_place [$capture findITerm CLK]] capture_leaf capture_tree capture_clock
    if {$position == 0} {
        lassign [list scan_in scan_in $capture_clock] launch_leaf launch_tree launch_clock
    } else {
        lassign [clock_place [$launch findITerm CLK]] launch_leaf launch_tree launch_clock
    }
    lassign [location $launch] x0 y0
    lassign [location $capture] x1 y1
    set row [list $index $position [$launch getName] [$capture getName] $launch_leaf $capture_leaf \
                 [expr {$launch_leaf eq $capture_leaf}] $launch_tree $capture_tree $launch_clock $capture_clock \
                 [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
    set pin "[$capture getName]/SCD"
    foreach corner $corners {
        if {![dict exists $timing($corner) $pin]} {
            incr unmatched
            lappend row {} {} {} {}
            continue
        }
        lassign [dict get $timing($corner) $pin] slack launch_time capture_time crpr
        foreach value [list $slack $launch_time $capture_time $crpr] { lappend row [format %.4f [expr {$value * 1e9}]] }
    }
    puts $csv [join [lmap field $row { string map {, ;} $field }] ,]
}
close $csv
if {$unmatched} { error "$unmatched chain hops have no hold path" }

# ============================================================================
# SRAM inputs
# ============================================================================
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set name [[$iterm getMTerm] getName]
        if {[string match *CLK* $name]} continue
        if {[driver [$iterm getNet]] eq "NULL"} continue
        lappend sram_pins [sta::db_to_sta $iterm]
    }
}
set csv [open $out/sram_inputs.csv w]
set columns {macro pin startpoint}
foreach corner $corners { lappend columns ${corner}_slack ${corner}_launch ${corner}_capture ${corner}_crpr ${corner}_hold }
puts $csv [join $columns ,]
foreach corner $corners {
    set sram($corner) [worst_paths $sram_pins $corner]
}
foreach pin $sram_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $sram(fast) $name]} continue
    set row [list [file dirname $name] [file tail $name] [lindex [dict get $sram(fast) $name] 4]]
    foreach corner $corners {
        if {![dict exists $sram($corner) $name]} {
            lappend row {} {} {} {} {}
            continue
        }
        lassign [dict get $sram($corner) $name] slack launch_time capture_time crpr
        set end [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
        set check [expr {[$end data_required_time] - [$end target_clk_arrival]}]
        foreach value [list $slack $launch_time $capture_time $crpr $check] { lappend row [format %.4f [expr {$value * 1e9}]] }
    }
    puts $csv [join [lmap field $row { string map {, ;} $field }] ,]
}
close $csv
puts "sram inputs [llength $sram_pins]"
