# ----------------------------------------------------------------------------
# eco_targets.tcl : places that the new cells of the rate clamp aim at
# ----------------------------------------------------------------------------

# A new register stands at the register whose logic it copies, and a copied
# cell at the cell it was copied from. The clamp is kept together at the mean
# place of the base cells on its nets, so that its own wires stay short and
# only its ports run out to the rate registers. The other cells start at the
# mean place of the cells on their nets and follow their new neighbours for a
# few rounds. Nets with many pins (step decodes,
# resets) would pull a cell across the unit, so they are left out.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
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

set targets {}
set fixed   {}
dict for {name like} $templates {
    dict set targets [[register $name] getName] [location [register $like]]
    dict set fixed [[register $name] getName] 1
}
dict for {name place} $origins {
    if {![dict exists $new_cells $name]} continue
    dict set targets $name $place
    dict set fixed $name 1
}
set clamp_names {}
set places      {}
dict for {name inst} $new_cells {
    if {![string match "[odb_name $clamp_instance].*" $name]} continue
    lappend clamp_names $name
    foreach other [neighbours $inst] {
        if {![dict exists $new_cells [$other getName]]} { lappend places [location $other] }
    }
}
set clamp_center [mean $places]
foreach name $clamp_names {
    dict set targets $name $clamp_center
    dict set fixed $name 1
}
foreach round {1 2 3 4 5 6 7 8 9 10} {
    dict for {name inst} $new_cells {
        if {[dict exists $fixed $name]} continue
        set places {}
        foreach other [neighbours $inst] {
            set other_name [$other getName]
            if {![dict exists $new_cells $other_name]} {
                lappend places [location $other]
            } elseif {[dict exists $targets $other_name]} {
                lappend places [dict get $targets $other_name]
            }
        }
        if {[llength $places]} { dict set targets $name [mean $places] }
    }
}

# A target inside a macro or its halo moves to the nearest point outside all of them.
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}
set macro_names {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_names [plain [$inst getName]]
    lappend macro_boxes [microns [$inst getBBox]]
}
proc inside_macro {place} {
    lassign $place x y
    set margin [expr {$::macro_halo + 1.0}]
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} { return $box }
    }
    return {}
}
proc outside_macros {place} {
    set points [list $place]
    set best {}
    for {set depth 0} {$depth < 6 && [llength $points]} {incr depth} {
        set next {}
        foreach point $points {
            set box [inside_macro $point]
            if {![llength $box]} {
                if {![llength $best] || [distance $place $point] < [distance $place $best]} { set best $point }
                continue
            }
            lassign $point x y
            lassign $box x1 y1 x2 y2
            set margin [expr {$::macro_halo + 1.0}]
            lappend next [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
                         [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]
        }
        set points $next
    }
    if {![llength $best]} { error "no place outside the macros found near $place" }
    return $best
}
dict for {name place} $targets {
    dict set targets $name [outside_macros $place]
}
