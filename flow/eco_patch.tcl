# ----------------------------------------------------------------------------
# eco_patch.tcl : rate clamp netlist built on the routed base layout
# ----------------------------------------------------------------------------

source flow/kit.tcl
source flow/parasitics.tcl
source $::env(FLOW_CONFIG)/floorplan.tcl
source $::env(FLOW_CONFIG)/place.tcl
source $::env(FLOW_CONFIG)/cts.tcl
source $::env(FLOW_CONFIG)/route.tcl
source $::env(FLOW_CONFIG)/scan.tcl
source $::env(FLOW_CONFIG)/eco.tcl
source $::env(FLOW_CONFIG)/eco_clamp.tcl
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
set report [open $build/$eco_stage.rpt w]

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
    read_corner_parasitics $::build/$name.spef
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

# Pins of every net before the change
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set base_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set base_pins [$net getName] [net_pins $net] }
}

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
    # held nets and cells, such as a grade's reset trees, take the change and
    # stay held
    set held {}
    foreach object [list $old $net [$iterm getInst]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} { $object setDoNotTouch 0; lappend held $object }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::released $old
    }
    $iterm connect $net
    touch $net
    foreach object $held { $object setDoNotTouch 1 }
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


# Cells left driving nothing go, with what then fed only them, and empty nets.
# A metal-only change keeps every base cell, so there only new cells go.
if {![info exists sweep_base_cells]} { set sweep_base_cells 1 }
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
            if {!$::sweep_base_cells && ![dict exists $::new_cells [$inst getName]]} continue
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
            # a held buffer, such as a grade's read-capture driver, that now
            # drives nothing goes too
            if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
            odb::dbInst_destroy $inst
        }
        if {!$::sweep_base_cells && [llength [$net getITerms]]} continue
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
eco_before_change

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

