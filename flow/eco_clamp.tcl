# ----------------------------------------------------------------------------
# eco_clamp.tcl : Doppler-rate clamp made on the routed base layout
# ----------------------------------------------------------------------------

source flow/kit.tcl
source flow/config/floorplan.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
source flow/config/route.tcl
source flow/config/scan.tcl
source flow/config/eco.tcl
source flow/config/eco_clamp.tcl
source flow/report.tcl
set build $::env(BUILD)
file mkdir $build

set base $::env(BASE_BUILD)
read_db $base/routed.odb
source $::env(RC_SETTINGS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $repair_dont_use
unset_dont_use $hold_cells

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $build/eco_clamp.rpt w]

set register_masters {^sg13g2_s?df}
set buffer_masters   {^sg13g2_(buf|dlygate4sd\d)_}
set inverter_masters {^sg13g2_inv_}

# ============================================================================
# Timing figures
# ============================================================================
# The extraction reaches the timer only through a SPEF, as in the base repair.
proc time_layout {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
    report_stage $name
    puts $::report "timing $name"
    foreach corner {slow fast} {
        report_clock_slack $::report $corner
    }
    foreach corner {slow fast} {
        puts $::report [format "hold  all       %-5s wns %8.3f" $corner [worst_slack -min -corner $corner]]
    }
}

# Endpoints below a slack, by name: DELAY is max (setup) or min (hold)
proc near_endpoints {delay limit} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $found
}

time_layout eco_clamp_before
set base_setup [near_endpoints max $eco_change_setup_margin]
set base_hold  [near_endpoints min [expr {$eco_hold_margin + $eco_hold_band}]]

# ============================================================================
# Base cells
# ============================================================================
proc plain {name} { string map {\\ {}} $name }
proc odb_name {name} { string map {[ \\[ ] \\]} $name }
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set base_cells [cell_places]

# Registers by their RTL name, the flop's name up to its first $
set registers {}
foreach inst [$block getInsts] {
    if {[regexp $register_masters [[$inst getMaster] getName]]} {
        dict set registers [lindex [split [plain [$inst getName]] $] 0] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "register $name not found in the base layout" }
    dict get $::registers $name
}
proc output {inst} { [$inst findITerm Q] getNet }
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# ============================================================================
# Netlists of synthesis
# ============================================================================
# Cells of a flat netlist, each as {master name {pin net ...}}
proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cells {}
    foreach chunk [split [string map {");" \x01} $text] \x01] {
        if {![regexp {(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)$} $chunk -> master name body]} continue
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
            dict set pins $pin [string trimleft [string trim $net] \\]
        }
        lappend cells [list $master [string trimleft $name \\] $pins]
    }
    return $cells
}

# Registers of the patched RTL's synthesis: flop name, cell, and whether the
# flop holds the complement (its Q net is not named after the register)
set synthesized {}
set synthesis $build/synth/$::env(TOP).v
foreach cell [read_netlist $synthesis] {
    lassign $cell master name pins
    if {![regexp $register_masters $master] || ![dict exists $pins Q]} continue
    set rtl_name [lindex [split $name $] 0]
    dict set synthesized $rtl_name [list $name $master [expr {[dict get $pins Q] ne $rtl_name}]]
}
proc inverted {name} {
    if {![dict exists $::synthesized $name]} { error "register $name not found in $::synthesis" }
    lindex [dict get $::synthesized $name] 2
}

# ============================================================================
# Netlist edits
# ============================================================================
set new_cells    {}
set touched_nets {}
set released     {}
set counter      0

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}
proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::released $old
    }
    $iterm connect $net
    touch $net
}
proc new_net {{name ""}} {
    if {$name eq ""} { set name "eco_net_[incr ::counter]" }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}
proc new_cell {master {name ""}} {
    if {$name eq ""} { set name "eco_[incr ::counter]" }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cell $name of $master not created" }
    dict set ::new_cells [$inst getName] $inst
    return $inst
}
# cell(MASTER, PINS): a new cell on the nets of PINS, its output on a new net
proc cell {master pins} {
    set inst [new_cell $master]
    set ::last_cell $inst
    dict for {pin net} $pins { attach [$inst findITerm $pin] $net }
    set out [new_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { attach $iterm $out }
    }
    return $out
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} { lappend found $iterm }
    }
    return $found
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Register of the patched RTL, with the scan twin of synthesis's flop; its
# stored polarity must be that of the register whose logic it copies
proc add_register {name like} {
    lassign [dict get $::synthesized $name] flop master flipped
    if {$flipped != [inverted $like]} {
        error "$name holds [expr {$flipped ? {its complement} : {its value}}] in synthesis, unlike $like"
    }
    set inst [new_cell [dict get $::scan_twins $master] [odb_name $flop]]
    attach [$inst findITerm Q] [new_net [expr {$flipped ? "" : [odb_name $name]}]]
    dict set ::registers $name $inst
    dict set ::templates $name $like
    return $inst
}

# The true value of a register, through an inverter where it holds the complement
proc value {name} {
    set net [output [register $name]]
    if {![inverted $name]} { return $net }
    if {![dict exists $::true_values $name]} {
        dict set ::true_values $name [cell sg13g2_inv_1 [list A $net]]
    }
    dict get $::true_values $name
}
set true_values {}
set templates   {}
set origins     {}

# AND of literals {net level ...}: NOR cells take the nets wanted at 0
proc all_of {literals} {
    set high {}
    set low  {}
    foreach {net level} $literals {
        if {$level} { lappend high $net } else { lappend low $net }
    }
    while {[llength $low]} {
        set group [lrange $low 0 3]
        set low   [lrange $low 4 end]
        if {[llength $group] == 1} {
            lappend high [cell sg13g2_inv_1 [list A [lindex $group 0]]]
        } else {
            set pins {}
            foreach pin {A B C D} net $group { if {$net ne ""} { lappend pins $pin $net } }
            lappend high [cell sg13g2_nor[llength $group]_1 $pins]
        }
    }
    while {[llength $high] > 1} {
        set group [lrange $high 0 3]
        set high  [lrange $high 4 end]
        set pins {}
        foreach pin {A B C D} net $group { if {$net ne ""} { lappend pins $pin $net } }
        lappend high [cell sg13g2_and[llength $group]_1 $pins]
    }
    lindex $high 0
}

# ============================================================================
# Cone copies
# ============================================================================
# Combinational cells behind a net, inputs first, up to registers, macros and ports
proc cone_walk {net orderName seenName} {
    upvar $orderName order $seenName seen
    set iterm [driver $net]
    if {$iterm eq "NULL"} return
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $::register_masters [$master getName]]} return
    if {[dict exists $seen [$inst getName]]} return
    dict set seen [$inst getName] 1
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { cone_walk [$input getNet] order seen }
    }
    lappend order $inst
}

# copy_cone(TARGET, TEMPLATE, SWAPS): the D cone of register TEMPLATE drives
# TARGET's D pin, with TARGET's output for TEMPLATE's and each register of
# SWAPS (register value ...) replaced by a register or a net of the same
# polarity. Cells that see no replaced net are shared. Where TARGET is
# TEMPLATE, cells that serve its D pin alone are rewired in place; buffers and
# inverter pairs are not copied.
proc copy_cone {target template swaps} {
    set in_place [expr {$target eq $template}]
    if {!$in_place} { lappend swaps $template $target }
    set map {}
    foreach {old new} $swaps {
        if {[dict exists $::registers $new]} {
            if {[inverted $old] != [inverted $new]} { error "$old and $new are stored with opposite polarity" }
            set new [output [register $new]]
        } elseif {[inverted $old]} {
            error "$old holds its complement, and $new its value"
        }
        dict set map [[output [register $old]] getName] $new
    }
    set target   [register $target]
    set template [register $template]
    set d_pin    [$target findITerm D]
    set d_net    [[$template findITerm D] getNet]
    set order {}
    set seen  {}
    cone_walk $d_net order seen

    set exclusive {}
    if {$in_place} {
        foreach inst [lreverse $order] {
            set only 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getBTermCount]} { set only 0; continue }
                foreach load [loads $net] {
                    if {$load ne $d_pin && ![dict exists $exclusive [[$load getInst] getName]]} { set only 0 }
                }
            }
            if {$only} { dict set exclusive [$inst getName] 1 }
        }
    }

    set inverted_by {}
    foreach inst $order {
        set inputs  {}
        set changed {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[dict exists $map [$net getName]]} {
                set net [dict get $map [$net getName]]
                lappend changed $pin $net
            }
            lappend inputs $pin $net
        }
        if {![llength $changed]} continue
        set master [[$inst getMaster] getName]
        set out [output_net $inst]

        if {[dict exists $exclusive [$inst getName]]} {
            foreach {pin net} $changed { attach [$inst findITerm $pin] $net }
        } elseif {[regexp $::buffer_masters $master]} {
            dict set map [$out getName] [dict get $inputs A]
        } elseif {[regexp $::inverter_masters $master] && [dict exists $inverted_by [[dict get $inputs A] getName]]} {
            dict set map [$out getName] [dict get $inverted_by [[dict get $inputs A] getName]]
        } else {
            set copy [cell $master $inputs]
            dict set ::origins [$::last_cell getName] [location $inst]
            dict set map [$out getName] $copy
            if {[regexp $::inverter_masters $master]} {
                dict set inverted_by [$copy getName] [dict get $inputs A]
            }
        }
    }

    if {[dict exists $map [$d_net getName]]} {
        attach $d_pin [dict get $map [$d_net getName]]
    } elseif {!$in_place} {
        error "the D cone of [$template getName] does not see [dict keys $map]"
    }
}

# Cells left driving nothing go, with what then fed only them, and empty nets
proc sweep {nets} {
    set removed {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[catch {$net getName}] || [$net isSpecial]} continue
        if {[llength [loads $net]] || [$net getBTermCount]} continue
        set iterm [driver $net]
        if {$iterm ne "NULL"} {
            set inst [$iterm getInst]
            if {[regexp $::register_masters [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
            set others 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} { set others 1 }
            }
            if {$others} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
            lappend removed [$inst getName]
            dict unset ::new_cells [$inst getName]
            odb::dbInst_destroy $inst
        }
        foreach diode [$net getITerms] {
            lappend removed [[$diode getInst] getName]
            odb::dbInst_destroy [$diode getInst]
        }
        dict unset ::touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
    return $removed
}

# ============================================================================
# Change
# ============================================================================
remove_fillers
global_route -start_incremental

# New registers, each like the register whose D logic it copies
foreach bit {0 1 2} {
    add_register u_regs.cfg_clamp\[$bit\] u_regs.cfg_kd\[1\]
    add_register u_loop.job_clamp\[$bit\] u_loop.job_ki\[2\]
}
add_register u_loop.rate_clamped u_loop.rate_new\[0\]

# Clamp, as synthesized alone
set clamp_netlist $build/clamp/$clamp_module.v
set clamp_cells [read_netlist $clamp_netlist]
set clamp_nets {}
dict for {port name} $clamp_inputs {
    for {set bit 0} {[dict exists $::registers "$name\[$bit\]"]} {incr bit} {
        dict set clamp_nets "$port\[$bit\]" [value "$name\[$bit\]"]
    }
}
foreach cell $clamp_cells {
    lassign $cell master name pins
    set inst [new_cell $master [odb_name $clamp_instance.$name]]
    dict for {pin net} $pins {
        if {[regexp {^1'b([01])$} $net -> level] && ![dict exists $clamp_nets $net]} {
            set tie [new_cell [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            dict set clamp_nets $net [new_net]
            attach [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] [dict get $clamp_nets $net]
        } elseif {[regexp {^(\w+)\[\d+\]$} $net -> port] && [dict exists $clamp_inputs $port] && ![dict exists $clamp_nets $net]} {
            error "clamp input $net has no register bit"
        } elseif {![dict exists $clamp_nets $net]} {
            dict set clamp_nets $net [new_net [odb_name $clamp_instance.$net]]
        }
        attach [$inst findITerm $pin] [dict get $clamp_nets $net]
    }
}
foreach port $clamp_outputs {
    if {![dict exists $clamp_nets $port] && ![dict exists $clamp_nets "$port\[0\]"]} {
        error "clamp output $port not found in $clamp_netlist"
    }
}

# Rate register: the clamp's result in place of the sum, and the flag beside it
copy_cone u_loop.rate_clamped u_loop.rate_new\[0\] [list u_loop.rate_sum\[0\] [dict get $clamp_nets clamped]]
for {set bit 0} {[dict exists $clamp_nets "rate\[$bit\]"]} {incr bit} {
    copy_cone u_loop.rate_new\[$bit\] u_loop.rate_new\[$bit\] [list u_loop.rate_sum\[$bit\] [dict get $clamp_nets "rate\[$bit\]"]]
}

# k, written and copied at job start like kd and ki
foreach bit {0 1 2} {
    copy_cone u_regs.cfg_clamp\[$bit\] u_regs.cfg_kd\[1\] \
        [list u_regs.request_data\[9\] u_regs.request_data\[[expr {12 + $bit}]\]]
    copy_cone u_loop.job_clamp\[$bit\] u_loop.job_ki\[2\] [list u_regs.cfg_ki\[2\] u_regs.cfg_clamp\[$bit\]]
}

# LOOP_CFG read-back: bits 14 to 12 read zero in the base, so k is ORed into
# the answer register when a read of LOOP_CFG is answered.
set literals [list [value u_regs.request_live] 1 [value u_regs.request_write] 0]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend literals [value u_regs.request_addr\[$bit\]] [expr {($loop_cfg_address >> $bit) & 1}]
}
foreach bit {0 1} {
    lappend literals [value u_regs.state\[$bit\]] [expr {($access_state >> $bit) & 1}]
}
set read_loop_cfg [all_of $literals]
foreach bit {0 1 2} {
    set answer [register u_regs.xack_rdata\[[expr {12 + $bit}]\]]
    set old [[$answer findITerm D] getNet]
    attach [$answer findITerm D] [cell sg13g2_a21o_1 [list A1 $read_loop_cfg A2 [value u_regs.cfg_clamp\[$bit\]] B1 $old]]
}

# Sticky flag: bit 188 of the write data is loaded like the frequency's bit 0,
# with the stored flag at an acquisition and the flag ORed with this update's
# clamp at STEP_LOAD. Record flag 4 takes bit 188 as flag 1 takes job_queued.
set reserved [all_of [list [value u_loop.job_valid] 1 [value u_loop.stored_reserved\[0\]] 1]]
set flag     [cell sg13g2_or2_1 [list A $reserved B [value u_loop.rate_clamped]]]
copy_cone u_loop.state_din\[188\] u_loop.state_din\[0\] [list u_loop.nco_freq\[0\] $reserved u_loop.freq_acc\[0\] $flag]
copy_cone u_loop.record\[$record_flag_bit\] u_loop.record\[$record_queued_bit\] [list u_loop.job_queued u_loop.state_din\[188\]]

set removed [sweep $released]
puts $report [format "cells made %d, base cells removed by the change %d" [dict size $new_cells] [llength $removed]]

# ============================================================================
# Placement next to the pins each new cell joins
# ============================================================================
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
    incr ::windows
}

set windows 0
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
# Root of a net up through buffers and inverters: a port, or the first other
# cell (a clock gate, a reset synchronizer), with the parity on the way
proc root {net} {
    set parity 0
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $parity] }
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return [list none $parity] }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::inverter_masters $master]} {
            set parity [expr {!$parity}]
        } elseif {![regexp $::buffer_masters $master]} {
            return [list [$inst getName] $parity]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no root found above [$net getName]"
}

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
        set name [get_full_name [get_property $path endpoint]]
        if {[dict exists $base $name] && [get_property $path slack] >= [dict get $base $name] - 0.005} {
            lappend held [get_property $path endpoint]
        }
    }
    foreach pin $held { set_false_path -[expr {$delay eq "max" ? "setup" : "hold"}] -to $pin }
    puts $::report [format "%s repair: %d base endpoints held out" [expr {$delay eq "max" ? "setup" : "hold"}] [llength $held]]
    return $held
}

# Endpoints below the change's margin that the change made worse
proc change_misses {} {
    set misses {}
    dict for {name slack} [near_endpoints max $::eco_change_setup_margin] {
        if {[dict exists $::base_setup $name] && $slack >= [dict get $::base_setup $name] - 0.005} continue
        dict set misses $name $slack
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
    repair_timing -setup -setup_margin $eco_change_setup_margin -max_utilization $max_utilization
    foreach pin $held { unset_path_exceptions -setup -to $pin }

    set hold_worst [tcl::mathfunc::min {*}[lmap corner {slow typ fast} { worst_slack -min -corner $corner }]]
    if {$hold_worst < $eco_hold_margin} {
        set held [hold_out min $base_hold [expr {$eco_hold_margin + $eco_hold_band}]]
        repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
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
