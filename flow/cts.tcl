# ----------------------------------------------------------------------------
# cts.tcl : clk_core trunk, clock trees and post-tree repair
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/floorplan.tcl
source $::env(FLOW_CONFIG)/place.tcl
source $::env(FLOW_CONFIG)/cts.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD)

read_db $build/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)
set_dont_use $repair_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Sinks of clk_core
# ============================================================================
# Every register and macro clock pin of the clock, behind the clock gates too
set sink_count 0
set sum_x 0.0
set sum_y 0.0
foreach pin [all_registers -clock $trunk_clock -clock_pins] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr sink_count
}
set tap_x [expr {$sum_x / $sink_count}]
set tap_y [expr {$sum_y / $sink_count}]

# ============================================================================
# Trunk from the port to the tap
# ============================================================================
# The trunk runs down the west side on Metal4 and then east on Metal5, with a
# buffer every trunk_segment um; the last buffer is the tap.
set port     [$block findBTerm $trunk_clock]
set port_box [$port getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set core     [$block getCoreArea]
set entry_y  [expr {[$core yMax] / double($dbu) - $trunk_inset}]

set down   [expr {$entry_y - $tap_y}]
set across [expr {$tap_x - $port_x}]
set length [expr {abs($down) + abs($across)}]
set count  [expr {int(ceil($length / $trunk_segment))}]

set points {}
for {set index 0} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= abs($down)} {
        lappend points [list $port_x [expr {$entry_y - $along * ($down < 0 ? -1 : 1)}]]
    } else {
        lappend points [list [expr {$port_x + ($along - abs($down)) * ($across < 0 ? -1 : 1)}] $tap_y]
    }
}

set clock_net [$port getNet]
set sinks     [$clock_net getITerms]
set master    [$db findMaster $trunk_cell]
set driver    $clock_net
set trunk_nets  {}
set trunk_cells {}
foreach point $points {
    set index [llength $trunk_cells]
    set name  [expr {$index == [llength $points] - 1 ? "${trunk_clock}_tap" : "${trunk_clock}_trunk_$index"}]
    set inst  [odb::dbInst_create $block $master $name]
    lassign $point x y
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $driver
    set driver [odb::dbNet_create $block "${name}_net"]
    $driver setSigType CLOCK
    [$inst findITerm X] connect $driver
    lappend trunk_cells $inst
    lappend trunk_nets  $driver
}
set tap_net $driver
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
global_connect
detailed_placement

# The tap net is the tree's root and is built by the tree, so only the nets
# ahead of it get the trunk's rule and layers.
create_ndr -name $trunk_ndr -width *2 -spacing *2
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr $trunk_ndr -net [$net getName]
}
set_dont_touch [lmap inst $trunk_cells { get_cells [$inst getName] }]
set_dont_touch [lmap net [lrange $trunk_nets 0 end-1] { get_nets [$net getName] }]

set report [open $build/cts_trunk.rpt w]
puts $report [format "sinks        %d" $sink_count]
puts $report [format "tap_um       %.1f %.1f" $tap_x $tap_y]
puts $report [format "port_um      %.1f %.1f" $port_x $port_y]
puts $report [format "length_um    %.1f" $length]
foreach inst $trunk_cells {
    lassign [$inst getLocation] x y
    puts $report [format "%-18s %8.1f %8.1f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

# ============================================================================
# Trees
# ============================================================================
# Trees below the clock gates come first, so that the tree below the tap can
# balance the gated branches against the free registers by their insertion delay.
set gated_nets {}
set spare_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
    set net [[[$inst findITerm GCLK] getNet] getName]
    if {[$inst getName] in $spare_gates} {
        lappend spare_nets $net
    } else {
        lappend gated_nets $net
    }
}
if {[llength $spare_nets] != [llength $spare_gates]} {
    error "clock gates with spare leaves: found [llength $spare_nets] of [llength $spare_gates]"
}
set tree_args [list -buf_list $tree_buffers -root_buf $tree_root -max_skew $tree_max_skew]

estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $tree_cluster_size {*}$tree_args
clock_tree_synthesis -clk_nets $spare_nets -sink_clustering_size $spare_cluster_size {*}$tree_args
clock_tree_synthesis -clk_nets [list [$tap_net getName] [get_name [get_nets -of_objects [get_ports hclk]]]] \
    -sink_clustering_size $tree_cluster_size {*}$tree_args
detailed_placement

# ============================================================================
# SRAM clock lead
# ============================================================================
# A grade that sets macro_clock_lead takes each SRAM clock pin one buffer up
# the tree, to the input net of its leaf buffer, so that the macro's clock
# arrives ahead of its capture flops; a leaf buffer left without loads goes.
set lead_report {}
if {[info exists macro_clock_lead] && $macro_clock_lead} {
    set srams [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in $macro_masters ? $inst : ""}
    }] ""]
    foreach inst $srams {
        foreach iterm [$inst getITerms] {
            if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { error "SRAM clock lead: [$net getName] has no driver" }
            set leaf [$driver getInst]
            if {[[$leaf getMaster] getName] ni $tree_buffers} {
                error "SRAM clock lead: [$inst getName]/[[$iterm getMTerm] getName] is driven by [$leaf getName], no tree buffer"
            }
            set parent [[$leaf findITerm A] getNet]
            $iterm disconnect
            $iterm connect $parent
            set left [expr {[llength [$net getITerms]] - 1}]
            lappend lead_report [format "%-48s %-6s from %-36s to %-36s %d loads left" [$inst getName] \
                [[$iterm getMTerm] getName] [$net getName] [$parent getName] $left]
            if {$left == 0} {
                odb::dbInst_destroy $leaf
                odb::dbNet_destroy $net
            }
        }
    }
    if {![llength $lead_report]} { error "SRAM clock lead: no SRAM clock pin found" }
    detailed_placement
}
# A grade that sets write_clock_stages clocks the flops that drive SRAM
# inputs that many buffers below their leaf. The macros' inputs hold about
# 0.9 ns at the slow corner and take data up to 0.7 ns after their clock, so a
# later write clock serves their hold in place of delay cells, which found no
# room at the pins (run record 032); the write flops stay earlier than the
# loop update's gated tree, the latest sinks.
proc drives_sram {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} { return 1 }
        if {$depth > 0 && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
            if {$output ne "NULL" && [drives_sram $output [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}
if {[info exists write_clock_stages] && $write_clock_stages > 0} {
    set by_net {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        set q     [$inst findITerm Q]
        if {$clock eq "NULL" || $q eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[drives_sram $q 2]} { dict lappend by_net [[$clock getNet] getName] $clock }
    }
    set added 0
    set moved 0
    dict for {name pins} $by_net {
        set net [$block findNet $name]
        set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
        set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
        set from $net
        for {set stage 0} {$stage < $write_clock_stages} {incr stage} {
            set buffer [odb::dbInst_create $block [$db findMaster $write_clock_buffer] "write_clock_$added"]
            set to [odb::dbNet_create $block "write_clock_${added}_net"]
            $to setSigType CLOCK
            [$buffer findITerm A] connect $from
            [$buffer findITerm X] connect $to
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set from $to
            incr added
        }
        foreach pin $pins { $pin disconnect; $pin connect $from; incr moved }
    }
    lappend lead_report [format "write clock: %d flops that drive SRAM inputs on %d leaf nets, %d buffers of %s added" \
        $moved [dict size $by_net] $added $write_clock_buffer]
    detailed_placement
}
set report [open $build/cts_lead.rpt w]
puts $report [join $lead_report \n]
close $report

# ============================================================================
# Constraints against the built tree
# ============================================================================
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# ============================================================================
# Repair
# ============================================================================
repair_design -max_utilization $max_utilization -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_max_wire
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
unset_dont_use $hold_cells

# Function-mode hold is repaired first, with the scan data pins held out. The
# chain hops then get a smaller margin of their own, because none of them
# misses hold on the built tree.
set scan_data [get_pins */SCD]
set_false_path -hold -to $scan_data
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
unset_path_exceptions -hold -to $scan_data
repair_hold_missed $scan_hold_margin $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
report_clock_skew > $build/cts_skew.rpt

write_db  $build/cts.odb
write_def $build/cts.def
