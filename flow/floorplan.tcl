# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, keep-outs and pins
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/floorplan.tcl
source $::env(FLOW_CONFIG)/scan.tcl
set build $::env(BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_verilog $build/synth/$::env(TOP).v
link_design $::env(TOP)

# A constraint that matches nothing, or an endpoint that none reaches, stops the flow.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_messages fault]} {
    error "constraints: $fault"
}
check_setup -unconstrained_endpoints > $build/floorplan_setup.rpt
if {[file size $build/floorplan_setup.rpt]} {
    error "constraints: [string trim [read [open $build/floorplan_setup.rpt]]]"
}
source $::env(RC_SETTINGS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Area of the scan-inserted netlist
# ============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ============================================================================
# Outline
# ============================================================================
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width  [expr {double([$site_master getWidth]) / $dbu}]
set row_height  [expr {double([$site_master getHeight]) / $dbu}]

# The outline is fixed since RTL freeze; the area figure only warns of drift.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set sized_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
if {abs($sized_width - $core_width) > 0.02 * $core_width} {
    puts "WARNING: the netlist's area asks for a core $sized_width um wide, not $core_width"
}
# Margins on the site and row grid
set margin_x    [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

dict for {layer grid} $tracks {
    lassign $grid x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers

# ============================================================================
# Macro stacks
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]
set placed      {}
set channels    {}

dict for {stack spec} $stacks {
    set grow    [dict get $spec grow]
    set corner  [dict get $spec corner]
    set setback [expr {[dict exists $spec setback] ? [dict get $spec setback] : 0.0}]
    set level  [expr {$grow eq "up" ? $core_bottom : $core_top}]
    set below  ""
    foreach member [dict get $spec members] {
        lassign $member pattern orientation gap
        set found [lsearch -all -inline -regexp [dict keys $macros] $pattern]
        if {[llength $found] != 1} {
            error "stack $stack: pattern $pattern matches [llength $found] macros: $found"
        }
        set inst   [dict get $macros [lindex $found 0]]
        set master [$inst getMaster]
        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set space  [expr {$gap eq "channel" ? $channel_width : $gap}]
        set x      [expr {$corner in {lower_left upper_left} ? $core_left + $setback : $core_right - $setback - $width}]

        if {$grow eq "up"} {
            set y [expr {$level + $space}]
            set level [expr {$y + $height}]
        } else {
            set y [expr {$level - $space - $height}]
            set level $y
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

        if {$gap eq "channel"} {
            set low  [expr {$grow eq "up" ? $y - $space : $y + $height}]
            set high [expr {$low + $space}]
            set beside [list $pattern $below]
            lappend channels [list $x $low [expr {$x + $width}] $high $beside]
        }
        set below $pattern
        lappend placed [list $stack $inst $x $y [expr {$x + $width}] [expr {$y + $height}]]
    }
}

if {[llength $placed] != [dict size $macros]} {
    error "[dict size $macros] macros in the netlist, [llength $placed] placed by the stacks"
}
foreach box $placed {
    lassign $box - inst x1 y1 x2 y2
    if {$x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right + 1e-3 || $y2 > $core_top + 1e-3} {
        error "macro [$inst getName] lies outside the core: the outline is too small for the stacks"
    }
}
foreach first $placed {
    foreach second $placed {
        lassign $first - a ax1 ay1 ax2 ay2
        lassign $second - b bx1 by1 bx2 by2
        if {$a ne $b && $ax1 < $bx2 - 0.01 && $bx1 < $ax2 - 0.01 && $ay1 < $by2 - 0.01 && $by1 < $ay2 - 0.01} {
            error "macros [$a getName] and [$b getName] overlap: the outline is too small for the stacks"
        }
    }
}

# ============================================================================
# Keep-outs
# ============================================================================
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The detailed placer takes a partial blockage as a full one, so the density
# cap is kept by blocking whole rows. The rows beside each macro edge stay open
# for the read capture flops and write drivers, and the middle rows are blocked:
# logic placed deep in a channel sends all its wires out through the mouth,
# which then overflows. The middle also holds the late change's free strip.
foreach channel $channels {
    lassign $channel x1 y1 x2 y2 beside
    set first [expr {int(ceil(($y1 + $macro_halo - $core_bottom) / $row_height - 1e-6))}]
    set last  [expr {int(floor(($y2 - $macro_halo - $core_bottom) / $row_height + 1e-6)) - 1}]
    set count [expr {$last - $first + 1}]
    set open  [expr {int(floor($count * $channel_density / 100.0 / 2))}]
    for {set index $open} {$index < $count - $open} {incr index} {
        set bottom [expr {$core_bottom + ($first + $index) * $row_height}]
        create_blockage -region [list $x1 $bottom $x2 [expr {$bottom + $row_height}]]
    }
}

# ============================================================================
# Routing strips between set-back stacks and the core edge
# ============================================================================
# Wires from the loop update to the far ends of the southeast channels run
# round the stack through this strip, so it holds no cells.
dict for {stack spec} $stacks {
    if {![dict exists $spec setback]} continue
    set boxes [lsearch -all -inline -index 0 $placed $stack]
    set low   [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 3 }]]
    set high  [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 5 }]]
    if {[string match *right [dict get $spec corner]]} {
        set face [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]
        create_blockage -region [list [expr {$face + $macro_halo}] $low $core_right $high]
    } else {
        set face [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
        create_blockage -region [list $core_left $low [expr {$face - $macro_halo}] $high]
    }
}

# ============================================================================
# Corridor at the loop-state channel mouth
# ============================================================================
# Wires out of the upper loop-state channel turn north along the west face of
# the southeast stack and overflowed there, so no cells stand in that strip.
set bottom ""
set boxes  [lsearch -all -inline -index 0 $placed $corridor_stack]
set face   [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
set top    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 5 }]]
foreach box $boxes {
    if {[regexp $corridor_from [string map {\\ {}} [[lindex $box 1] getName]]]} { set bottom [lindex $box 5] }
}
if {$corridor_width > 0} {
    create_blockage -region [list [expr {$face - $macro_halo - $corridor_width}] $bottom [expr {$face - $macro_halo}] [expr {$top + $corridor_width}]]
}

# ============================================================================
# SRAM interface registers
# ============================================================================
# Flops that drive an SRAM's inputs or capture its outputs, through at most
# two buffers or inverters, are kept in a band of rows in front of the SRAM's
# pin edge. Left to the placer, which sees the macro as open, they stood on
# the far side of the stack, and the wires ran round it.
proc interface_flops {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return {} }
    set found {}
    foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set toward [expr {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {!$toward} continue
        set inst   [$other getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::interface_flop_masters $master]} {
            lappend found $inst
        } elseif {$depth > 0 && [regexp {sg13g2_(buf|inv)_} $master]} {
            foreach next [$inst getITerms] {
                if {[$next getSigType] ne "SIGNAL" || [$next isOutputSignal] == [$other isOutputSignal]} continue
                lappend found {*}[interface_flops $next [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc flop_area {flops} {
    set area 0.0
    foreach flop $flops {
        set master [$flop getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$area / $::dbu / $::dbu}]
}

proc keep_in_region {name box flops} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops { $group addInst $flop }
}

# Interface flops of each SRAM and the edge its pins face
set interface {}
foreach box $placed {
    lassign $box stack inst x1 y1 x2 y2
    set flops {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lappend flops {*}[interface_flops $iterm 2]
    }
    set edge [expr {[$inst getOrient] eq "R0" ? $y1 : $y2}]
    dict set interface [$inst getName] [list $stack $x1 $x2 $edge [$inst getOrient] [lsort -unique $flops]]
}

# A grade that sets capture_group keeps each SRAM's read-capture flops in
# front of their data-out pins, capture_group pins to a region, and leaves the
# rest of the interface flops to the mouths and bands below.
set capture_report {}
set capture_depth  {}
if {[info exists capture_group] && $capture_group > 0} {
    foreach box $placed {
        lassign $box stack inst x1 y1 x2 y2
        set name [$inst getName]
        set taken {}
        set pins  {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
            set flops [lsort -unique [interface_flops $iterm 2]]
            if {![llength $flops]} continue
            set pin_box [$iterm getBBox]
            lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] $flops]
            lappend taken {*}$flops
        }
        if {![llength $pins]} continue
        # With capture_inputs, the flops that drive each data or control input
        # of this SRAM alone follow their pin into the region in front of it.
        set inputs {}
        if {[info exists capture_inputs] && $capture_inputs} {
            set drives {}
            dict for {other_name other_entry} $interface {
                if {$other_name eq $name} continue
                foreach flop [lindex $other_entry 5] { dict set drives $flop 1 }
            }
            set seen {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
                set pin_box [$iterm getBBox]
                set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
                foreach flop [lsort -unique [interface_flops $iterm 2]] {
                    if {$flop in $taken || [dict exists $drives $flop]} continue
                    dict lappend seen $flop $x
                }
            }
            dict for {flop xs} $seen {
                lappend inputs [list [expr {[tcl::mathfunc::min {*}$xs]}] $flop]
            }
        }
        set entry [dict get $interface $name]
        # whole rows next to the halo
        set edge  [lindex $entry 3]
        set depth [expr {$capture_rows * $row_height}]
        if {[$inst getOrient] eq "R0"} {
            set high [expr {$core_bottom + floor(($edge - $macro_halo - $core_bottom) / $row_height + 1e-6) * $row_height}]
            set low  [expr {$high - $depth}]
            dict set capture_depth $name $low
        } else {
            set low  [expr {$core_bottom + ceil(($edge + $macro_halo - $core_bottom) / $row_height - 1e-6) * $row_height}]
            dict set capture_depth $name [expr {$low + $depth}]
        }
        # neighbouring regions meet halfway between their outer pins
        set pins [lsort -real -index 0 $pins]
        set cuts {}
        for {set first $capture_group} {$first < [llength $pins]} {incr first $capture_group} {
            lappend cuts [expr {round(([lindex $pins $first-1 0] + [lindex $pins $first 0]) / 2.0 / $site_width) * $site_width}]
        }
        for {set first 0} {$first < [llength $pins]} {incr first $capture_group} {
            set index [expr {$first / $capture_group}]
            set group [lrange $pins $first [expr {$first + $capture_group - 1}]]
            set left  [expr {max($x1, floor(([lindex $group 0 0] - $capture_pad) / $site_width) * $site_width)}]
            set right [expr {min($x2, ceil(([lindex $group end 0] + $capture_pad) / $site_width) * $site_width)}]
            if {$index > 0} { set left [expr {max($left, [lindex $cuts $index-1])}] }
            if {$index < [llength $cuts]} { set right [expr {min($right, [lindex $cuts $index])}] }
            set flops [concat {*}[lmap pin $group { lindex $pin 1 }]]
            # input flops whose pin lies in this region's span, nearest to its
            # middle first, while the region's flops stay under capture_density
            set from [expr {$index > 0 ? [lindex $cuts $index-1] : -1e9}]
            set to   [expr {$index < [llength $cuts] ? [lindex $cuts $index] : 1e9}]
            set middle [expr {($left + $right) / 2.0}]
            set room [expr {($right - $left) * $depth * $capture_density - [flop_area $flops]}]
            foreach input [lsort -real -index 2 [lmap input $inputs { list {*}$input [expr {abs([lindex $input 0] - $middle)}] }]] {
                if {[lindex $input 0] < $from || [lindex $input 0] >= $to} continue
                set area [flop_area [list [lindex $input 1]]]
                if {$area > $room} continue
                set room [expr {$room - $area}]
                lappend flops [lindex $input 1]
                lappend taken [lindex $input 1]
            }
            set region [string map {\\ {} . _ [ _ ] {}} "capture_${name}_[expr {$first / $capture_group}]"]
            keep_in_region $region [list $left $low $right [expr {$low + $depth}]] $flops
            lappend capture_report [format "%-40s %4d flops %8.1f um2  capture %s" $name [llength $flops] \
                [flop_area $flops] [lmap value [list $left $low $right [expr {$low + $depth}]] { format %.1f $value }]]
        }
        dict set interface $name [lreplace $entry 5 5 [lmap flop [lindex $entry 5] {
            if {$flop in $taken} continue
            set flop
        }]]
    }
}

# Where two SRAMs face one channel, their flops stand just outside its mouth,
# in the channel's own rows. Each SRAM pin then has one net through the mouth,
# and the flops' other nets never enter the channel.
set interface_report {}
foreach channel $channels {
    lassign $channel x1 low x2 high
    set flops {}
    set names {}
    dict for {name entry} $interface {
        lassign $entry stack - - edge orientation members
        if {abs($edge - $low) < 0.01 || abs($edge - $high) < 0.01} {
            set corner [dict get [dict get $stacks $stack] corner]
            lappend flops {*}$members
            lappend names $name
            dict unset interface $name
        }
    }
    if {![llength $flops]} continue
    set bottom [expr {$low + $macro_halo}]
    set top    [expr {$high - $macro_halo}]
    set depth  [expr {ceil([flop_area $flops] / $interface_density / ($top - $bottom) / $site_width) * $site_width + $corridor_width}]
    if {[string match *right $corner]} {
        set box [list [expr {$x1 - $macro_halo - $depth}] $bottom [expr {$x1 - $macro_halo}] $top]
    } else {
        set box [list [expr {$x2 + $macro_halo}] $bottom [expr {$x2 + $macro_halo + $depth}] $top]
    }
    set name [string map {\\ {} . _ [ _ ] {}} "mouth_[lindex $names 0]"]
    keep_in_region $name $box $flops
    lappend interface_report [format "%-40s %4d flops %8.1f um2  mouth %s" [join $names +] [llength $flops] \
        [flop_area $flops] [lmap value $box { format %.1f $value }]]
}

# An SRAM whose pins face open rows keeps its flops in a band in front of them,
# in whole rows behind its capture regions where it has them.
dict for {name entry} $interface {
    lassign $entry stack x1 x2 edge orientation flops
    if {![llength $flops]} continue
    set area  [flop_area $flops]
    set depth [expr {max($interface_min_rows, ceil($area / $interface_density / ($x2 - $x1) / $row_height)) * $row_height}]
    if {[dict exists $capture_depth $name]} {
        set behind [dict get $capture_depth $name]
        if {$orientation eq "R0"} {
            set box [list $x1 [expr {$behind - $depth}] $x2 $behind]
        } else {
            set box [list $x1 $behind $x2 [expr {$behind + $depth}]]
        }
    } elseif {$orientation eq "R0"} {
        set box [list $x1 [expr {$edge - $macro_halo - $depth}] $x2 [expr {$edge - $macro_halo}]]
    } else {
        set box [list $x1 [expr {$edge + $macro_halo}] $x2 [expr {$edge + $macro_halo + $depth}]]
    }
    keep_in_region [string map {\\ {} . _ [ _ ] {}} "band_$name"] $box $flops
    lappend interface_report [format "%-40s %4d flops %8.1f um2  band %s" $name [llength $flops] $area \
        [lmap value $box { format %.1f $value }]]
}

# ============================================================================
# Pins
# ============================================================================
proc stack_extent {placed stack} {
    set boxes [lsearch -all -inline -index 0 $placed $stack]
    list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 3}]] \
         [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 4}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 5}]]
}
lassign [stack_extent $placed southwest] - - southwest_right southwest_top
lassign [stack_extent $placed southeast] southeast_left - - southeast_top
lassign [stack_extent $placed northeast] northeast_left northeast_bottom - -

set spans [dict create \
    above_southwest   [list [expr {$southwest_top + $pin_clearance}] [expr {$die_height - $pin_clearance}]] \
    west_end          [list $pin_clearance $clock_corner_span] \
    west_of_northeast [list [expr {$clock_corner_span + $pin_clearance}] [expr {$northeast_left - $pin_clearance}]] \
    between_east      [list [expr {$southeast_top + $pin_clearance}] [expr {$northeast_bottom - $pin_clearance}]] \
    between_south     [list [expr {$southwest_right + $pin_clearance}] [expr {$southeast_left - $pin_clearance}]]]

dict for {group spec} $pin_groups {
    lassign [dict get $spans [dict get $spec span]] begin end
    set ports [get_ports [dict get $spec ports]]
    set_io_pin_constraint -pin_names $ports -region [dict get $spec edge]:[format %.2f-%.2f $begin $end]
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# ============================================================================
# Crossing reset synchronizers
# ============================================================================
# The release of hresetn reaches the clk_core synchronizer through the gate that
# joins it to rst_core_n, within one clk_core period less the AHB input budget.
# Left to the placer, the synchronizers stood 440 um from the port and the gate
# 310 um, fed from deep in the hclk reset tree. The gate, the synchronizers and
# the test-mode muxes on its output stand below the port, with the rest of
# both chains.
set sync_flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] $reset_sync_pattern]
if {![llength $sync_flops]} {
    error "no reset synchronizer matches $reset_sync_pattern"
}
set gate_nets {}
foreach name $sync_flops {
    set net [[[$block findInst $name] findITerm D] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $reset_sync_gates} {
        lappend gate_nets $net
    }
}
set gate_nets [lsort -unique $gate_nets]
if {[llength $gate_nets] != 1} {
    error "reset synchronizers $reset_sync_pattern: [llength $gate_nets] inputs driven by one of $reset_sync_gates, not one"
}
set reset_cells [lsort -unique [concat [lmap name $sync_flops { $block findInst $name }] \
    [lmap iterm [[lindex $gate_nets 0] getITerms] { $iterm getInst }]]]

set port_box [[$block findBTerm $reset_sync_port] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
lassign $reset_sync_box box_width box_rows
set box_left [expr {max($core_left, floor(($port_x - $box_width / 2) / $site_width) * $site_width)}]
set box [list $box_left [expr {$core_top - $box_rows * $row_height}] [expr {$box_left + $box_width}] $core_top]
keep_in_region reset_sync $box $reset_cells
lappend interface_report [format "%-40s %4d cells %8.1f um2  box %s" $reset_sync_port [llength $reset_cells] \
    [flop_area $reset_cells] [lmap value $box { format %.1f $value }]]

# ============================================================================
# Results
# ============================================================================
set report [open $build/floorplan.rpt w]
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "macro_area_um2    %.1f" $macro_area]
puts $report [format "core_um           %.2f %.2f" $core_width $core_height]
puts $report [format "core_origin_um    %.2f %.2f" $margin_x $margin_y]
puts $report [format "die_um            %.2f %.2f" $die_width $die_height]
puts $report [format "utilization       %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
set report [open $build/floorplan_interface.rpt w]
puts $report [join [concat $interface_report $capture_report] \n]
close $report

write_db  $build/floorplan.odb
write_def $build/floorplan.def
