# ----------------------------------------------------------------------------
# eco_clamp.tcl : Doppler-rate clamp made on the routed base layout
# ----------------------------------------------------------------------------

set eco_stage eco_clamp
proc eco_before_change {} {
    remove_fillers
    global_route -start_incremental
}
source flow/eco_patch.tcl
source $::env(LAYOUT_HOOKS)

set removed [sweep $released]
puts $report [format "cells made %d, base cells removed by the change %d" [dict size $new_cells] [llength $removed]]

source flow/eco_targets.tcl

dict for {name inst} $new_cells {
    if {![dict exists $targets $name]} { error "new cell $name joins no placed cell" }
    lassign [dict get $targets $name] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Only new and resized cells may move: the rest are locked around legalization.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::base_cells $name]} continue
        if {[lindex [dict get $::base_cells $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {$failed} { puts "legalization: $message" }
    return [expr {!$failed}]
}

# Placement blockages in the middle rows of the channels beside the loop-state
# macros, by query: a channel lies between two macros stacked at the same x.
set channel_rows {}
foreach low_name $macro_names low $macro_boxes {
    lassign $low low_x1 - low_x2 low_y2
    set high {}
    foreach high_name $macro_names box $macro_boxes {
        if {[lindex $box 0] != $low_x1 || [lindex $box 1] <= $low_y2} continue
        if {![llength $high] || [lindex $box 1] < [lindex $high 2]} { set high [list $high_name {*}$box] }
    }
    if {![llength $high]} continue
    lassign $high high_name - high_y1
    set beside 0
    foreach pattern $eco_macros {
        if {[string match "*$pattern*" "$low_name $high_name"]} { set beside 1 }
    }
    if {!$beside} continue
    foreach blockage [$block getBlockages] {
        lassign [microns [$blockage getBBox]] x1 y1 x2 y2
        if {$x1 >= $low_x1 && $x2 <= $low_x2 && $y1 >= $low_y2 && $y2 <= $high_y1} { dict set channel_rows $blockage 1 }
    }
}
set channel_rows [dict keys $channel_rows]
puts $report "loop-state channel rows blocked: [llength $channel_rows]"

# A new cell left beyond reach of its target opens a window in the blocked
# channel row nearest to that target, and the rest of the row stays blocked.
# Cells whose targets lie away from the channels keep the place that
# legalization gives them.
proc row_distance {place blockage} {
    lassign [microns [$blockage getBBox]] x1 y1 x2 y2
    lassign $place x y
    expr {max(0.0, $x1 - $x, $x - $x2) + max(0.0, $y1 - $y, $y - $y2)}
}
proc open_window {blockage x} {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set half [expr {round($::eco_window_width * $::dbu / 2.0)}]
    set center [expr {max($x1 + $half, min($x2 - $half, round($x * $::dbu)))}]
    set left  [expr {max($x1, $center - $half)}]
    set right [expr {min($x2, $center + $half)}]
    odb::dbBlockage_destroy $blockage
    set ::channel_rows [lsearch -all -inline -not -exact $::channel_rows $blockage]
    foreach {from to} [list $x1 $left $right $x2] {
        if {$to - $from >= $::dbu} { lappend ::channel_rows [odb::dbBlockage_create $::block $from $y1 $to $y2] }
    }
    puts $::report [format "opened channel row %.2f to %.2f um at x %.2f to %.2f um" \
        [expr {double($y1) / $::dbu}] [expr {double($y2) / $::dbu}] [expr {double($left) / $::dbu}] [expr {double($right) / $::dbu}]]
    lappend ::opened_window [list [expr {double($left) / $::dbu}] [expr {double($right) / $::dbu}]]
    incr ::windows
}

set windows 0

# Where the clamp's own target has no room, eco_clamp_rows opens a window in
# that many blocked channel rows nearest to it, and the clamp's cells aim at
# the middle of the block so opened, so that they stay together.
if {[info exists eco_clamp_rows] && $eco_clamp_rows > 0} {
    set clamp_cells [lsearch -all -inline -glob [dict keys $new_cells] "$clamp_instance.*"]
    if {![llength $clamp_cells]} { error "no new cell lies below $clamp_instance" }
    set aim [dict get $targets [lindex $clamp_cells 0]]
    set rows [lsort -real -index 0 [lmap blockage $channel_rows { list [row_distance $aim $blockage] $blockage }]]
    if {[llength $rows] < $eco_clamp_rows} { error "only [llength $rows] blocked channel rows for the clamp" }
    set before [llength $channel_rows]
    set box {}
    foreach entry [lrange $rows 0 [expr {$eco_clamp_rows - 1}]] {
        set blockage [lindex $entry 1]
        lassign [microns [$blockage getBBox]] - y1 - y2
        open_window $blockage [lindex $aim 0]
        lassign [lindex $::opened_window end] left right
        set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], $left)}] [expr {min([lindex $box 1], $y1)}] \
                                              [expr {max([lindex $box 2], $right)}] [expr {max([lindex $box 3], $y2)}]] \
                                       : [list $left $y1 $right $y2]}]
    }
    set middle [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    foreach name $clamp_cells { dict set targets $name $middle }
    puts $report [format "clamp block: %d cells aim at (%.1f %.1f), in %d channel rows at x %.1f to %.1f, y %.1f to %.1f um" \
        [llength $clamp_cells] {*}$middle $eco_clamp_rows {*}[lmap index {0 2 1 3} { lindex $box $index }]]
}

for {set round 1} {$round <= $eco_legalize_rounds} {incr round} {
    dict for {name inst} $new_cells {
        lassign [dict get $targets $name] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    if {![legalize]} { error "legalization of the new cells failed" }
    set far {}
    dict for {name inst} $new_cells {
        set moved [distance [location $inst] [dict get $targets $name]]
        if {$moved > $eco_max_displacement} { lappend far [list $moved $name] }
    }
    set opened 0
    foreach entry [lsort -real -decreasing -index 0 $far] {
        if {$opened >= $eco_windows_per_round} break
        set aim [dict get $targets [lindex $entry 1]]
        set nearest {}
        foreach blockage $channel_rows {
            set away [row_distance $aim $blockage]
            if {$away <= $eco_row_reach && (![llength $nearest] || $away < [lindex $nearest 0])} { set nearest [list $away $blockage] }
        }
        if {![llength $nearest]} continue
        open_window [lindex $nearest 1] [lindex $aim 0]
        incr opened
    }
    puts $report [format "legalization %d: %d new cells beyond %.0f um, %d windows opened" $round \
        [llength $far] $eco_max_displacement $opened]
    if {!$opened} break
}
foreach entry [lsort -real -decreasing -index 0 $far] {
    lassign $entry moved name
    lassign [dict get $targets $name] x y
    lassign [location [dict get $new_cells $name]] place_x place_y
    puts $report [format "placed %-40s %6.1f um from its target (%.1f %.1f), at (%.1f %.1f)" \
        [plain $name] $moved $x $y $place_x $place_y]
}
puts $report "channel windows opened: $windows"

# ============================================================================
# Buffers on long new nets
# ============================================================================
# k runs from job_clamp, on an ungated leaf beside the other job registers, to
# the clamp at the channel mouth. A new net whose loads lie that far from its
# driver gets a buffer among the far loads, so that the flop drives a short
# wire and the buffer the long one.
set buffered 0
dict for {name inst} $new_cells {
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set here [location $inst]
    set count [llength [loads $net]]
    set far {}
    foreach load [loads $net] {
        if {[distance $here [location [$load getInst]]] > $eco_buffer_length} { lappend far $load }
    }
    if {![llength $far]} continue
    set place [outside_macros [mean [lmap load $far { location [$load getInst] }]]]
    set buffer [new_cell $eco_buffer_cell]
    set out [new_net]
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm X] $out
    foreach load $far { attach $load $out }
    dict set targets [$buffer getName] $place
    $buffer setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts $report [format "buffer %-10s on %-36s %d of %d loads, %.0f um away" [$buffer getName] [plain [$net getName]] \
        [llength $far] $count [distance $here $place]]
    incr buffered
}
if {$buffered && ![legalize]} { error "legalization of the buffers failed" }
check_placement -verbose

# ============================================================================
# Clock leaves, resets and scan enables
# ============================================================================
# Nets on PIN of registers, by root, with their load count and driver place
proc pin_nets {pin} {
    set nets {}
    dict for {name inst} $::registers {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $nets [$net getName]]} continue
        set iterm [driver $net]
        if {$iterm eq "NULL"} continue
        dict set nets [$net getName] [list $net [root $net] [location [$iterm getInst]]]
    }
    return $nets
}

# join_nearest(INST, PIN, LIKE, LIMIT, REACH): INST's PIN joins the nearest net
# with the root of LIKE's PIN that has fewer than LIMIT loads, within REACH um
# of the net's driver
proc join_nearest {inst pin like limit reach kind} {
    set nets [dict get $::pin_nets $pin]
    set want [root [[$like findITerm $pin] getNet]]
    set here [location $inst]
    set best {}
    dict for {name entry} $nets {
        lassign $entry net net_root place
        if {$net_root ne $want} continue
        set count [llength [loads $net]]
        if {$count >= $limit} continue
        set away [distance $here $place]
        if {$away > $reach} continue
        if {![llength $best] || $away < [lindex $best 0]} { set best [list $away $net $count] }
    }
    set flop [plain [$inst getName]]
    if {![llength $best]} {
        error [format "%s: no %s net of %s within %.0f um has fewer than %d loads" $flop $kind [lindex $want 0] $reach $limit]
    }
    lassign $best away net count
    attach [$inst findITerm $pin] $net
    puts $::report [format "%-6s %-36s %-40s %6.1f um  loads %d -> %d" $kind $flop [plain [$net getName]] $away \
        $count [llength [loads $net]]]
}

set pin_nets [dict create CLK [pin_nets CLK] RESET_B [pin_nets RESET_B] SCE [pin_nets SCE]]
set unlimited 1e9
dict for {name like} $templates {
    set inst [register $name]
    join_nearest $inst CLK [register $like] $eco_leaf_fanout $eco_leaf_reach leaf
    join_nearest $inst RESET_B [register $like] $eco_reset_fanout $unlimited reset
}

# ============================================================================
# Scan chains
# ============================================================================
set scan_masters [dict values $scan_twins]

# Next chain element after a net, through buffers, delay cells and inverters:
# a scan flop's SCD pin or a scan output port
proc chain_next {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [loads $net] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::scan_masters} {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
            } elseif {[regexp $::buffer_masters $master] || [regexp $::inverter_masters $master]} {
                lappend queue [output_net $inst]
            }
        }
    }
    if {[llength $found] != 1} { error "[llength $found] chain elements follow net [$net getName]" }
    return [lindex $found 0]
}

# Chains as flop lists, walked from scan_in to scan_out
proc chains {} {
    set result {}
    dict for {clock indexes} $::scan_chains {
        foreach index $indexes {
            set flops {}
            set net [[$::block findBTerm "$::scan_in_port\[$index\]"] getNet]
            while {1} {
                set next [chain_next $net]
                if {[string match "*ITerm*" $next] == 0} break
                set inst [$next getInst]
                lappend flops $inst
                set net [output $inst]
            }
            dict set result $index [list $clock $flops]
        }
    }
    return $result
}
proc chain_lengths {label chains} {
    dict for {index entry} $chains {
        lassign $entry clock flops
        puts $::report [format "scan %-6s chain %d  %-9s %5d flops" $label $index $clock [llength $flops]]
    }
}

set chains_before [chains]
chain_lengths before $chains_before

# Clock port of a clock pin's net, through the tree and the clock gates
proc clock_port {net} {
    while {1} {
        set top [lindex [root $net] 0]
        set gate [$::block findInst $top]
        if {$gate eq "NULL" || [[$gate getMaster] getName] ni $::clock_gate_cells} { return $top }
        set net [[$gate findITerm CLK] getNet]
    }
}

# Each new flop goes after the nearest flop on a chain of its clock.
dict for {name like} $templates {
    set inst  [register $name]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set here  [location $inst]
    set best  {}
    dict for {index entry} [chains] {
        lassign $entry chain_clock flops
        if {$chain_clock ne $clock} continue
        foreach flop $flops {
            set away [distance $here [location $flop]]
            if {![llength $best] || $away < [lindex $best 0]} { set best [list $away $flop $index] }
        }
    }
    if {![llength $best]} { error "$name: no scan chain of $clock" }
    lassign $best away previous index
    set next [chain_next [output $previous]]
    set link [$next getNet]
    if {[string match "*ITerm*" $next]} {
        attach $next [output $inst]
    } else {
        touch $link
        $next connect [output $inst]
        touch [output $inst]
    }
    attach [$inst findITerm SCD] $link
    join_nearest $inst SCE $previous $eco_enable_fanout $unlimited enable
    puts $report [format "chain  %-36s chain %d after %s, %.1f um" $name $index [plain [$previous getName]] $away]
}

set chains_after [chains]
chain_lengths after $chains_after
set scan_report [open $build/scan_stitch.rpt w]
dict for {index entry} $chains_after {
    lassign $entry clock flops
    puts $scan_report [format "chain %d  %-9s %5d flops" $index $clock [llength $flops]]
}
close $scan_report

# ============================================================================
# Routing of the changed nets
# ============================================================================
set rerouted {}
lassign [split $signal_layers -] bottom_layer top_layer

# Nets of cells that are new, moved or resized since PLACES, with the given ones
proc changed_nets {places nets} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] 1 }
        }
    }
    dict keys $nets
}

# Wires of the nets given go, and the router lays them again.
proc unroute {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set ::rerouted $name 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# A detailed route on a routed block can stop on a pin without access point
# (DRT-1231) of a net that was not touched; that net's wires go too and the
# route is run again.
proc route {name} {
    for {set round 1} {$round <= $::eco_route_rounds} {incr round} {
        set failed [catch {
            detailed_route -output_drc $::build/${name}_drc.rpt \
                -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
                -droute_end_iter $::route_iterations -droute_time_limit $::route_time_limit -verbose 1
        } message]
        if {!$failed} return
        puts $::report "detailed route $name, round $round: $message"
        set nets {}
        foreach word [regexp -all -inline {[^\s'",;:()]+} $message] {
            set net [$::block findNet $word]
            if {$net ne "NULL"} { lappend nets $word }
        }
        if {![llength $nets]} { error "detailed route $name: $message" }
        unroute $nets
    }
    error "detailed route $name failed $::eco_route_rounds times"
}

proc finish_route {name nets} {
    unroute $nets
    global_route -end_incremental
    filler_placement $::fill_cells
    global_connect
    route $name
    check_antennas -report_file $::build/${name}_antenna.rpt
}

finish_route eco_clamp [changed_nets $base_cells $touched_nets]
time_layout eco_clamp_routed
report_checks -path_delay max -group_path_count 10 -format end > $build/eco_clamp_routed_paths.txt
report_checks -path_delay max -format full_clock_expanded >> $build/eco_clamp_routed_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $build/eco_clamp_routed_paths.txt
write_db $build/eco_clamp_routed.odb

# ============================================================================
# Repair on extracted wires
# ============================================================================
# Endpoints that the base layout left within the margins, and that the change
# made no worse, are held out of repair, so that it works only on what the
# change made worse. Hold repair also pads endpoints that meet the margin
# narrowly, some 300 of them on the base layout, so it runs only on a miss.
proc hold_out {delay base limit} {
    set held {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
        if {[base_endpoint $path $base $delay]} { lappend held [get_property $path endpoint] }
    }
    foreach pin $held { set_false_path -[expr {$delay eq "max" ? "setup" : "hold"}] -to $pin }
    puts $::report [format "%s repair: %d base endpoints held out" [expr {$delay eq "max" ? "setup" : "hold"}] [llength $held]]
    return $held
}

# An endpoint is the base's when the change made it no worse, or, for setup,
# when its worst path runs through none of the change's cells and still
# meets the base's own routed margin. Rerouted neighbours move such paths by
# some 0.1 ns, and the change's margin is meant for its own long paths.
proc base_endpoint {path base delay} {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $base $name] && $slack >= [dict get $base $name] - 0.005} { return 1 }
    if {$delay ne "max" || $slack < $::eco_other_setup_margin} { return 0 }
    return [other_path $path]
}

# A path through none of the change's cells
proc other_path {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[dict exists $::change_cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} { return 0 }
    }
    return 1
}

# Endpoints under the change's margin whose worst path runs through none of
# the change's cells, held out while the change's paths are repaired to
# their margin, so that they are repaired to the base's routed margin alone
proc hold_out_others {limit base_held} {
    set skip {}
    foreach pin $base_held { dict set skip [get_full_name $pin] 1 }
    set held {}
    foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
        if {[dict exists $skip [get_full_name [get_property $path endpoint]]]} continue
        if {[other_path $path]} { lappend held [get_property $path endpoint] }
    }
    foreach pin $held { set_false_path -setup -to $pin }
    puts $::report [format "setup repair: %d endpoints off the change's paths repaired to %.2f ns" [llength $held] $::eco_other_setup_margin]
    return $held
}

set change_cells {}
foreach name [dict keys $new_cells] { dict set change_cells [string map {\\ {}} $name] 1 }

# Endpoints below the change's margin that the change made worse
proc change_misses {} {
    set misses {}
    foreach path [find_timing_paths -path_delay max -slack_max $::eco_change_setup_margin -group_path_count 100000 -endpoint_path_count 1] {
        if {[base_endpoint $path $::base_setup max]} continue
        dict set misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $misses
}

# Repair estimates the wires that it changes, and a long net can come out of
# the router slower than it was estimated, so repair runs again on the
# extraction while the change's paths miss their margin.
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    set repaired_from [cell_places]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization

    set held [hold_out max $base_setup $eco_change_setup_margin]
    set others [hold_out_others $eco_change_setup_margin $held]
    repair_setup_few $eco_change_setup_margin $max_utilization
    foreach pin $others { unset_path_exceptions -setup -to $pin }
    repair_setup_few $eco_other_setup_margin $max_utilization
    foreach pin $held { unset_path_exceptions -setup -to $pin }

    set hold_worst [tcl::mathfunc::min {*}[lmap corner {slow typ fast} { worst_slack -min -corner $corner }]]
    if {$hold_worst < $eco_hold_margin} {
        set held [hold_out min $base_hold [expr {$eco_hold_margin + $eco_hold_band}]]
        set scan_data [get_pins */SCD]
        set_false_path -hold -to $scan_data
        repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
        unset_path_exceptions -hold -to $scan_data
        foreach pin $held { set_false_path -hold -to $pin }
        repair_hold_missed $scan_hold_margin $max_utilization
        foreach pin $held { unset_path_exceptions -hold -to $pin }
    } else {
        puts $report [format "hold repair left out: worst hold slack %.3f ns against a margin of %.2f ns" $hold_worst $eco_hold_margin]
    }

    if {![legalize]} { error "legalization after repair failed" }
    check_placement -verbose
    finish_route eco_clamp_repair_$round [changed_nets $repaired_from {}]
    time_layout eco_clamp_repair_$round

    set misses [change_misses]
    puts $report [format "repair %d: %d endpoints of the change below %.2f ns" $round [dict size $misses] $eco_change_setup_margin]
    if {![dict size $misses]} break
}
report_stage routed
report_checks -path_delay max -group_path_count 10 -format end > $build/routed_paths.txt
report_checks -path_delay max -path_group clk_core -format full_clock_expanded >> $build/routed_paths.txt

# Placement without fill, and the floorplan's figures, for the floorplan check
remove_fillers
write_def $build/placed.def
filler_placement $fill_cells
global_connect
file copy -force $base/floorplan.rpt $build/floorplan.rpt

# ============================================================================
# Figures against the base
# ============================================================================
set final_cells [cell_places]
set added   0
set resized 0
set moved   0
dict for {name place} $final_cells {
    if {![dict exists $base_cells $name]} { incr added; continue }
    set was [dict get $base_cells $name]
    if {[lindex $was 0] ne [lindex $place 0]} { incr resized }
    if {[lrange $was 1 end] ne [lrange $place 1 end]} { incr moved }
}
set gone 0
dict for {name place} $base_cells {
    if {![dict exists $final_cells $name]} { incr gone }
}
puts $report [format "cells_added    %d" $added]
puts $report [format "cells_removed  %d" $gone]
puts $report [format "cells_resized  %d" $resized]
puts $report [format "cells_moved    %d" $moved]
puts $report [format "nets_rerouted  %d" [dict size $rerouted]]
close $report

write_db  $build/routed.odb
write_def $build/routed.def
