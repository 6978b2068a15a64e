# ----------------------------------------------------------------------------
# trace_chains.tcl : scan chains traced through a netlist
# ----------------------------------------------------------------------------

source $::env(FLOW_CONFIG)/scan.tcl
set netlist $::env(SCAN_NETLIST)
set out     $::env(SCAN_OUT)

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_verilog $netlist
link_design $::env(TOP)

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set faults {}

# The chain elements that a net reaches through buffers, delay cells and inverters,
# each as {kind name parity}: kind is scd (a scan flop's SCD) or port (a scan output).
# Functional loads of a Q, output ports among them, are passed over.
proc chain_loads {net parity} {
    set found {}
    set queue [list [list $net $parity]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$master in $::scan_masters} {
                if {$pin eq "SCD"} { lappend found [list scd [$inst getName] $parity] }
                continue
            }
            if {[regexp {^sg13g2_(buf|dlygate4sd\d)_} $master]} {
                set next $parity
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set next [expr {!$parity}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
    return $found
}

# Clock port behind a flop's CLK pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} { return "undriven" }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return "$master [$driver getName]"
        }
    }
    return "undriven"
}

# ============================================================================
# Walk each chain from scan_in to scan_out
# ============================================================================
set visited {}
set chains  {}
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        set port_in  "$scan_in_port\[$index\]"
        set port_out "$scan_out_port\[$index\]"
        set order  {}
        set clocks {}
        set parity 0
        set net [[$block findBTerm $port_in] getNet]
        set end ""
        while {1} {
            set loads [chain_loads $net $parity]
            if {[llength $loads] != 1} {
                set previous [expr {[llength $order] ? [lindex $order end] : $port_in}]
                lappend faults "chain $index: [llength $loads] chain loads after $previous ([join [lmap load $loads { lindex $load 1 }] {, }])"
                break
            }
            lassign [lindex $loads 0] kind name parity
            if {$kind eq "port"} {
                set end $name
                break
            }
            if {[dict exists $visited $name]} {
                lappend faults "chain $index: $name already on chain [dict get $visited $name]"
                break
            }
            dict set visited $name $index
            lappend order $name
            set inst [$block findInst $name]
            dict incr clocks [clock_root [$inst findITerm CLK]]
            set net [[$inst findITerm Q] getNet]
        }
        if {$end ne "" && $end ne $port_out} {
            lappend faults "chain $index: ends at $end, not $port_out"
        }
        if {[dict keys $clocks] ne [list $clock]} {
            lappend faults "chain $index: clocks [join [lmap {name count} $clocks { list $name $count }] {, }], expected $clock"
        }
        dict set chains $index [dict create clock $clock order $order parity $parity end $end]
    }
}

# Every scan flop must sit on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} {
        lappend faults "[$inst getName] is on no chain"
    }
}

# ============================================================================
# Lengths against the flow's chain report
# ============================================================================
if {[info exists ::env(SCAN_REPORT)] && [file exists $::env(SCAN_REPORT)]} {
    set report [open $::env(SCAN_REPORT)]
    foreach line [split [read $report] "\n"] {
        if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops} $line -> index clock length]} continue
        set traced [llength [dict get $chains $index order]]
        if {$traced != $length} {
            lappend faults "chain $index: $traced flops traced, $length in $::env(SCAN_REPORT)"
        }
    }
    close $report
}

# ============================================================================
# Chain table, order and testbench include
# ============================================================================
file mkdir $out
set table [open $out/chains.rpt w]
set order [open $out/chain_order.txt w]
set include [open $out/chains.svh w]
puts $table [format "%-6s %-9s %7s %9s  %-40s %s" chain clock length inverted first last]
puts $include "// chains.svh : written by tests/scan/trace_chains.tcl from $netlist"
set lengths {}
set parities {}
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set flops [dict get $chain order]
    puts $table [format "%-6d %-9s %7d %9d  %-40s %s" $index [dict get $chain clock] [llength $flops] \
        [dict get $chain parity] [lindex $flops 0] [lindex $flops end]]
    foreach flop $flops { puts $order [list $index $flop] }
    lappend lengths [llength $flops]
    lappend parities [dict get $chain parity]
}
puts $include "localparam int CHAINS = [dict size $chains];"
puts $include "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $parities {, }]};"
close $table
close $order
close $include

puts "scan flops $scan_flops, on chains [dict size $visited], chain lengths [join $lengths { }]"
foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} {
    puts "TRACE FAIL [llength $faults] faults in $netlist"
    exit 1
}
puts "TRACE PASS [dict size $chains] chains, [dict size $visited] scan flops"
