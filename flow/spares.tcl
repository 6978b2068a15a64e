# ----------------------------------------------------------------------------
# spares.tcl : spare cells placed beside the late change and on a grid
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/floorplan.tcl
source $::env(FLOW_CONFIG)/place.tcl
source $::env(FLOW_CONFIG)/scan.tcl
source $::env(FLOW_CONFIG)/spares.tcl
set build $::env(BUILD)

read_db $build/global.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $build/spares.rpt w]

# ============================================================================
# Places of the layout
# ============================================================================
proc plain {name} { string map {\\ {}} $name }
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}
proc location {inst} {
    lassign [microns [$inst getBBox]] x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set site       [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [plain [$inst getName]] {*}[microns [$inst getBBox]]] }
}
# Channels: the gap between two macros stacked at the same x, as
# {lower_macro upper_macro x1 y1 x2 y2}
set channels {}
foreach low $macro_boxes {
    lassign $low low_name low_x1 - low_x2 low_y2
    set high {}
    foreach box $macro_boxes {
        if {[lindex $box 1] != $low_x1 || [lindex $box 2] < $low_y2 - 1e-3} continue
        if {[lindex $box 0] eq $low_name} continue
        if {![llength $high] || [lindex $box 2] < [lindex $high 2]} { set high $box }
    }
    if {![llength $high] || [lindex $high 2] - $low_y2 < $row_height} continue
    lappend channels [list $low_name [lindex $high 0] $low_x1 $low_y2 $low_x2 [lindex $high 2]]
}

set group_boxes   {}
set channel_free  0
set reserved_free 0
proc blockage_boxes {} {
    lmap blockage [$::block getBlockages] { microns [$blockage getBBox] }
}

# A box is free where it keeps clear of every macro's halo, every blockage
# and every channel, whose density is capped. A cluster with channel_free may
# stand in a channel's open rows, and one with reserved_free also in its
# blocked middle rows, which the floorplan keeps for the late change.
proc box_free {box} {
    lassign $box x1 y1 x2 y2
    if {$x1 < $::core_left || $y1 < $::core_bottom || $x2 > $::core_right || $y2 > $::core_top} { return 0 }
    foreach macro $::macro_boxes {
        lassign $macro - mx1 my1 mx2 my2
        set margin [expr {$::macro_halo + 1.0}]
        if {$x1 < $mx2 + $margin && $x2 > $mx1 - $margin && $y1 < $my2 + $margin && $y2 > $my1 - $margin} { return 0 }
    }
    foreach channel [expr {$::channel_free || $::reserved_free ? {} : $::channels}] {
        lassign $channel - - cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} { return 0 }
    }
    foreach blocked [blockage_boxes] {
        if {$::reserved_free && [in_channel $blocked]} continue
        lassign $blocked bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
    }
    foreach taken $::group_boxes {
        lassign $taken bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
    }
    return 1
}
proc in_channel {box} {
    lassign $box x1 y1 x2 y2
    foreach channel $::channels {
        lassign $channel - - cx1 cy1 cx2 cy2
        if {$x1 >= $cx1 - 1e-3 && $x2 <= $cx2 + 1e-3 && $y1 >= $cy1 - 1e-3 && $y2 <= $cy2 + 1e-3} { return 1 }
    }
    return 0
}

# Blocked channel rows under BOX lose that part of their blockage.
proc cut_blockages {box} {
    lassign [lmap value $box { expr {round($value * $::dbu)} }] x1 y1 x2 y2
    foreach blockage [$::block getBlockages] {
        if {![in_channel [microns [$blockage getBBox]]]} continue
        set row [$blockage getBBox]
        lassign [list [$row xMin] [$row yMin] [$row xMax] [$row yMax]] bx1 by1 bx2 by2
        if {$bx2 <= $x1 || $bx1 >= $x2 || $by2 <= $y1 || $by1 >= $y2} continue
        odb::dbBlockage_destroy $blockage
        foreach {from to} [list $bx1 $x1 $x2 $bx2] {
            if {$to - $from >= $::dbu} { odb::dbBlockage_create $::block $from $by1 $to $by2 }
        }
    }
}

# Nearest centre to PLACE at which a box of SIZE is free, searched in rings;
# empty where none is found
proc free_place {place size} {
    lassign $place x y
    lassign $size width height
    set step [expr {$::row_height * 2}]
    for {set ring 0} {$ring < 200} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set cx [expr {$x + $dx * $step}]
                set cy [expr {$y + $dy * $step}]
                set box [list [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] [expr {$cx + $width / 2}] [expr {$cy + $height / 2}]]
                if {![box_free $box]} continue
                set away [distance $place [list $cx $cy]]
                if {![llength $best] || $away < [lindex $best 0]} { set best [list $away $cx $cy] }
            }
        }
        if {[llength $best]} { return [lrange $best 1 2] }
    }
    return {}
}

# ============================================================================
# Registers that lend their clock and reset
# ============================================================================
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { lappend flops [list [plain [$inst getName]] $inst] }
}
proc matching {prefix} {
    set found {}
    foreach entry $::flops {
        if {[string first $prefix [lindex $entry 0]] == 0} { lappend found [lindex $entry 1] }
    }
    if {![llength $found]} { error "no scan flop's name starts with $prefix" }
    return $found
}
proc nearest_flop {place} {
    set best {}
    foreach entry $::flops {
        set inst [lindex $entry 1]
        if {[string match spare_* [lindex $entry 0]]} continue
        set away [distance $place [location $inst]]
        if {![llength $best] || $away < [lindex $best 0]} { set best [list $away $inst] }
    }
    lindex $best 1
}
proc clock_of {inst} {
    list [[$inst findITerm CLK] getNet] [[$inst findITerm RESET_B] getNet]
}

# Nearest scanned flop on a free-running clock, whose clock net carries the port
proc free_running {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}
proc nearest_free_flop {place} {
    set best {}
    foreach entry $::flops {
        set inst [lindex $entry 1]
        if {[string match spare_* [lindex $entry 0]] || ![free_running $inst]} continue
        set away [distance $place [location $inst]]
        if {![llength $best] || $away < [lindex $best 0]} { set best [list $away $inst] }
    }
    lindex $best 1
}

# Synchronized reset of a clock port near PLACE: of the nets behind the
# synchronizer's last stage and its buffers, the one with reset pins whose
# driver stands nearest
proc domain_reset {port place} {
    if {![dict exists $::spare_domain_resets $port]} { error "no reset synchronizer is named for clock $port" }
    set sync [dict get $::spare_domain_resets $port]
    set last {}
    foreach inst [$::block getInsts] {
        if {[string first "$sync.stage2" [plain [$inst getName]]] == 0} { set last $inst }
    }
    if {$last eq ""} { error "no last stage of synchronizer $sync" }
    # The bypass multiplexer stands behind the last stage and its buffers
    set front {}
    set along [list [[$last findITerm Q] getNet]]
    while {[llength $along]} {
        set net [lindex $along 0]
        set along [lrange $along 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend along [output_net [$iterm getInst]]
            } elseif {![string match *df* $master]} {
                lappend front [output_net [$iterm getInst]]
            }
        }
    }
    set best {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set resets 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [$inst getName]]} { incr resets }
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend front [output_net $inst]
            }
        }
        if {!$resets} continue
        set source {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        set away [expr {$source eq "" ? 1e9 : [distance $place [location $source]]}]
        if {![llength $best] || $away < [lindex $best 0]} { set best [list $away $net] }
    }
    if {![llength $best]} { error "synchronizer $sync drives no reset pin" }
    lindex $best 1
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# ============================================================================
# Spares of one group
# ============================================================================
set enable   [$block findNet $scan_enable_port]
set counts   {}
set spares   {}
set ties     {}

# Tie net of GROUP with room for one more load
proc tie_net {group} {
    global ties
    if {[dict exists $ties $group]} {
        lassign [dict get $ties $group] net loads index
        if {$loads < $::spare_tie_loads} {
            dict set ties $group [list $net [expr {$loads + 1}] $index]
            return $net
        }
        incr index
    } else {
        set index 0
    }
    set name "spare_${group}_tie_$index"
    set tie  [odb::dbInst_create $::block [$::db findMaster $::spare_tie] $name]
    set net  [odb::dbNet_create $::block "${name}_net"]
    [$tie findITerm $::spare_tie_pin] connect $net
    lappend ::group_cells $tie
    dict set ties $group [list $net 1 $index]
    return $net
}

# spare_group(GROUP, CELLS, CLOCK): the group's cells, flops on CLOCK's clock
# and reset nets; its cells are returned in creation order
proc spare_group {group cells clock} {
    set ::group_cells {}
    dict for {type count} $cells {
        set master [$::db findMaster [dict get $::spare_types $type]]
        for {set index 0} {$index < $count} {incr index} {
            set name "spare_${group}_${type}_$index"
            set inst [odb::dbInst_create $::block $master $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm isOutputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect [lindex $clock 0] }
                    RESET_B { $iterm connect [lindex $clock 1] }
                    SCE     { $iterm connect $::enable }
                    SCD     {}
                    default { $iterm connect [tie_net $group] }
                }
            }
            lappend ::group_cells $inst
            dict incr ::counts $type
            lappend ::spares [list $name $type $group]
        }
    }
    return $::group_cells
}

# Cells of a group in rows of a box around CENTER, at the cluster density
proc group_size {cells} {
    set area 0.0
    foreach cell $cells {
        set master [expr {[string match *dbInst* $cell] ? [$cell getMaster] : $cell}]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    set side [expr {sqrt($area / $::spare_cluster_density)}]
    set rows [expr {max(1, int(ceil($side / $::row_height)))}]
    list [expr {ceil($area / $::spare_cluster_density / ($rows * $::row_height))}] [expr {$rows * $::row_height}]
}
proc place_rows {cells box} {
    lassign $box x1 y1 x2 y2
    set first [expr {$::core_bottom + ceil(($y1 - $::core_bottom) / $::row_height - 1e-6) * $::row_height}]
    set rows  [expr {max(1, int(floor(($y2 - $first) / $::row_height + 1e-6)))}]
    set total 0.0
    foreach inst $cells { set total [expr {$total + double([[$inst getMaster] getWidth]) / $::dbu}] }
    set per_row [expr {$total / $rows}]

    # Cells split into rows of about equal width, each row spread over the box
    set lines {}
    set line  {}
    set used  0.0
    foreach inst $cells {
        set width [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
        if {[llength $line] && $used + $width > $per_row + 1e-6 && [llength $lines] < $rows - 1} {
            lappend lines $line
            set line {}
            set used 0.0
        }
        lappend line $inst
        set used [expr {$used + $width}]
    }
    lappend lines $line
    # Cells stand on sites in the row's orientation
    set y $first
    foreach line $lines {
        set used 0.0
        foreach inst $line { set used [expr {$used + double([[$inst getMaster] getWidth]) / $::dbu}] }
        set gap [expr {max(0.0, ($x2 - $x1 - $used) / [llength $line])}]
        set x [expr {$x1 + $gap / 2}]
        set orient [row_orient $y]
        foreach inst $line {
            set site_x [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
            $inst setOrient $orient
            $inst setLocation [expr {round($site_x * $::dbu)}] [expr {round($y * $::dbu)}]
            $inst setPlacementStatus PLACED
            set x [expr {$site_x + double([[$inst getMaster] getWidth]) / $::dbu + $gap}]
        }
        set y [expr {$y + $::row_height}]
    }
    lappend ::group_boxes [list $x1 $first $x2 $y]
}
proc row_orient {y} {
    foreach row [$::block getRows] {
        lassign [$row getOrigin] - row_y
        if {abs($row_y - round($y * $::dbu)) < 2} { return [$row getOrient] }
    }
    error "no row at y $y"
}
# The box keeps its area and tries fewer rows where a square one has no
# free place near the centre, as in the open rows of a channel. The shape
# whose farthest corner lies nearest the centre is taken.
proc place_group {cells center} {
    lassign [group_size $cells] width height
    set best {}
    for {set rows [expr {int(round($height / $::row_height))}]} {$rows >= 1} {incr rows -1} {
        set size [list [expr {$width * $height / ($rows * $::row_height)}] [expr {$rows * $::row_height}]]
        set spot [free_place $center $size]
        if {![llength $spot]} continue
        set away [expr {[distance $spot $center] + ([lindex $size 0] + [lindex $size 1]) / 2}]
        if {![llength $best] || $away < [lindex $best 0] - 1e-6} { set best [list $away $spot $size] }
    }
    if {![llength $best]} { error "no free place for spares near $center" }
    lassign $best - spot size
    lassign $spot x y
    lassign $size width height
    set box [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
    place_rows $cells $box
    return [list $x $y]
}
proc mean {places} {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

# ============================================================================
# Groups in the loop-state channels' blocked rows
# ============================================================================
# A channel lies between two macros stacked at the same x. Its mouth is the
# end that faces the core's middle, and the group takes a window of its
# middle rows there, cut out of their blockages.
set change_places {}
set channel_index 0
foreach channel $channels {
    lassign $channel low_name high_name low_x1 low_y2 low_x2 high_y1
    set beside 0
    foreach pattern $spare_channel_macros {
        if {[string match $pattern $low_name] || [string match $pattern $high_name]} { set beside 1 }
    }
    if {!$beside} continue
    set rows {}
    foreach blockage [$block getBlockages] {
        lassign [microns [$blockage getBBox]] x1 y1 x2 y2
        if {$x1 >= $low_x1 - 1e-3 && $x2 <= $low_x2 + 1e-3 && $y1 >= $low_y2 && $y2 <= $high_y1} { lappend rows [list $y1 $blockage] }
    }
    if {[llength $rows] < $spare_channel_rows} { error "channel above $low_name has [llength $rows] blocked rows" }
    set rows   [lsort -real -index 0 $rows]
    set middle [expr {([llength $rows] - $spare_channel_rows) / 2}]
    set rows   [lrange $rows $middle [expr {$middle + $spare_channel_rows - 1}]]
    set mouth_west [expr {$low_x1 - $core_left > $core_right - $low_x2}]
    set inner  [expr {$macro_halo + $site_width}]
    set window [expr {$mouth_west ? [list [expr {$low_x1 + $inner}] [expr {$low_x1 + $inner + $spare_channel_width}]] \
                                  : [list [expr {$low_x2 - $inner - $spare_channel_width}] [expr {$low_x2 - $inner}]]}]
    lassign $window window_x1 window_x2
    foreach entry $rows {
        set blockage [lindex $entry 1]
        set box [$blockage getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        odb::dbBlockage_destroy $blockage
        foreach {from to} [list $x1 [expr {round($window_x1 * $dbu)}] [expr {round($window_x2 * $dbu)}] $x2] {
            if {$to - $from >= $dbu} { odb::dbBlockage_create $block $from $y1 $to $y2 }
        }
    }
    set bottom [lindex $rows 0 0]
    set top    [expr {[lindex $rows end 0] + $row_height}]
    set group  "channel$channel_index"
    set center [list [expr {($window_x1 + $window_x2) / 2}] [expr {($bottom + $top) / 2}]]
    set cells  [spare_group $group $spare_channel_cells [clock_of [nearest_flop $center]]]
    place_rows $cells [list $window_x1 $bottom $window_x2 $top]
    lappend change_places $center
    puts $report [format "group %-10s channel  %4d cells  in rows %.2f to %.2f um, x %.2f to %.2f um, beside %s" \
        $group [llength $cells] $bottom $top $window_x1 $window_x2 $low_name]
    incr channel_index
}
if {!$channel_index} { error "no loop-state channel found beside $spare_channel_macros" }

# ============================================================================
# Clusters beside the change
# ============================================================================
set channel_free  0
set reserved_free 0
dict for {group spec} $spare_clusters {
    set channel_free  [expr {[dict exists $spec channel] && [dict get $spec channel]}]
    set reserved_free [expr {[dict exists $spec reserved] && [dict get $spec reserved]}]
    set members {}
    foreach prefix [dict get $spec anchor] { lappend members {*}[matching $prefix] }
    set anchor [mean [lmap inst $members { location $inst }]]
    set like   [lindex [matching [dict get $spec clock]] 0]
    set cells  [spare_group $group [dict get $spec cells] [clock_of $like]]
    set placed [place_group $cells $anchor]
    lappend change_places $placed
    if {$reserved_free} { cut_blockages [lindex $group_boxes end] }
    puts $report [format "group %-10s cluster  %4d cells  at (%7.1f %7.1f), %5.1f um from its anchor (%7.1f %7.1f), clock of %s" \
        $group [llength $cells] {*}$placed [distance $placed $anchor] {*}$anchor [plain [$like getName]]]
}
set channel_free  0
set reserved_free 0

# ============================================================================
# Grid for changes not yet known
# ============================================================================
# A point that falls on a macro, its halo or a blockage moves to the nearest
# free place; one that would then stand within half a pitch of another group
# is dropped. Each group's flop takes the clock port net of the nearest flop
# on a free-running clock, and that clock's synchronized reset.
set grid_places {}
set columns [expr {int(floor(($core_right - $core_left) / $spare_grid_pitch))}]
set lines   [expr {int(floor(($core_top - $core_bottom) / $spare_grid_pitch))}]
set left    [expr {$core_left + ($core_right - $core_left - ($columns - 1) * $spare_grid_pitch) / 2}]
set bottom  [expr {$core_bottom + ($core_top - $core_bottom - ($lines - 1) * $spare_grid_pitch) / 2}]
set masters {}
dict for {type count} $spare_grid_cells {
    lappend masters {*}[lrepeat $count [$db findMaster [dict get $spare_types $type]]]
}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set point [list [expr {$left + $column * $spare_grid_pitch}] [expr {$bottom + $line * $spare_grid_pitch}]]
        set group "grid_${column}_$line"
        set size  [group_size $masters]
        set spot [free_place $point $size]
        if {![llength $spot]} {
            puts $report [format "group %-10s dropped: no free place found near the point" $group]
            continue
        }
        lassign $spot x y
        if {[distance [list $x $y] $point] > $spare_grid_pitch / 2} {
            puts $report [format "group %-10s dropped: the point lies on a macro or a blockage, and the nearest free place (%.1f %.1f) is over half a pitch away" $group $x $y]
            continue
        }
        set crowded 0
        foreach other $grid_places {
            if {[distance [list $x $y] $other] < $spare_grid_pitch / 2} { set crowded 1 }
        }
        if {$crowded} {
            puts $report [format "group %-10s dropped: its nearest free place (%.1f %.1f) is within half a pitch of another group" $group $x $y]
            continue
        }
        if {[info exists spare_grid_clear_of_change] && $spare_grid_clear_of_change} {
            foreach other $change_places {
                if {[distance [list $x $y] $other] < $spare_grid_pitch / 2} { set crowded 1 }
            }
            if {$crowded} {
                puts $report [format "group %-10s dropped: its nearest free place (%.1f %.1f) is within half a pitch of a cluster or channel group" $group $x $y]
                continue
            }
        }
        set like  [nearest_free_flop [list $x $y]]
        set clock [[$like findITerm CLK] getNet]
        set reset [domain_reset [[lindex [$clock getBTerms] 0] getName] [list $x $y]]
        set cells [spare_group $group $spare_grid_cells [list $clock $reset]]
        lassign $size width height
        place_rows $cells [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
        lappend grid_places [list $x $y]
        puts $report [format "group %-10s grid     %4d cells  at (%7.1f %7.1f), %5.1f um from (%7.1f %7.1f), clock %s of %s, reset %s" \
            $group [llength $cells] $x $y [distance [list $x $y] $point] {*}$point [$clock getName] [plain [$like getName]] [$reset getName]]
    }
}

# ============================================================================
# dont_touch on spare logic, ties and tie nets
# ============================================================================
# Flops stay free, because the tree builder must reach their clock pins.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq [dict get $spare_types flop]} continue
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_*_net [$net getName]]} { $net setDoNotTouch 1 }
}

# ============================================================================
# Figures
# ============================================================================
set total 0
foreach type [dict keys $spare_types] {
    if {![dict exists $counts $type]} continue
    puts $report [format "spares %-6s %-18s %5d" $type [dict get $spare_types $type] [dict get $counts $type]]
    incr total [dict get $counts $type]
}
set tie_count 0
dict for {group entry} $ties {
    if {[lsearch -index 2 -exact $spares $group] >= 0} { incr tie_count [expr {[lindex $entry 2] + 1}] }
}
puts $report [format "spares total  %5d" $total]
puts $report [format "spare ties    %5d" $tie_count]
foreach entry $spares {
    lassign $entry name type group
    set inst [$block findInst $name]
    puts $report [format "spare %-28s %-6s %-10s %-18s (%8.2f %8.2f) dont_touch %d" $name $type $group \
        [[$inst getMaster] getName] {*}[location $inst] [$inst isDoNotTouch]]
}
dict for {group entry} $ties {
    for {set index 0} {$index <= [lindex $entry 2]} {incr index} {
        set inst [$block findInst "spare_${group}_tie_$index"]
        puts $report [format "spare %-28s %-6s %-10s %-18s (%8.2f %8.2f) dont_touch %d" [$inst getName] tie $group \
            [[$inst getMaster] getName] {*}[location $inst] [$inst isDoNotTouch]]
    }
}
close $report

write_db  $build/spares.odb
write_def $build/spares.def
