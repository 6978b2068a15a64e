# ----------------------------------------------------------------------------
# eco_metal.tcl : rate clamp made by rewiring the base layout's spares
# ----------------------------------------------------------------------------

source $::env(FLOW_CONFIG)/spares.tcl

# The change is built as new cells first, as in the all-layer change, then
# mapped to the spare types and bound to spares. No base cell is removed.
set eco_stage        eco_metal
set sweep_base_cells 0
proc eco_before_change {} {}
source flow/eco_patch.tcl

set removed [sweep $released]
if {[llength $removed]} { error "the change removed base cells: $removed" }

# ============================================================================
# Mapping to the spare types
# ============================================================================
# Each cell whose type no spare has becomes a few gates of the spare types.
# A step is {type output {pin source ...}}: sources are the cell's own pins
# or outputs of earlier steps, and the last step drives the cell's output.
set spare_pins {
    inv    {inputs {A}        output Y}
    buf    {inputs {A}        output X}
    nand2  {inputs {A B}      output Y}
    nor2   {inputs {A B}      output Y}
    aoi21  {inputs {A1 A2 B1} output Y}
    oai21  {inputs {A1 A2 B1} output Y}
    mux2   {inputs {A0 A1 S}  output X}
    xor2   {inputs {A B}      output X}
    xnor2  {inputs {A B}      output Y}
}
set spare_steps {
    inv     {{inv    Y {A A}}}
    buf     {{buf    X {A A}}}
    nand2   {{nand2  Y {A A B B}}}
    nor2    {{nor2   Y {A A B B}}}
    a21oi   {{aoi21  Y {A1 A1 A2 A2 B1 B1}}}
    o21ai   {{oai21  Y {A1 A1 A2 A2 B1 B1}}}
    mux2    {{mux2   X {A0 A0 A1 A1 S S}}}
    xor2    {{xor2   X {A A B B}}}
    xnor2   {{xnor2  Y {A A B B}}}
    and2    {{nand2  n1 {A A B B}} {inv X {A n1}}}
    and3    {{nand2  n1 {A A B B}} {inv n2 {A C}} {nor2 X {A n1 B n2}}}
    and4    {{nand2  n1 {A A B B}} {nand2 n2 {A C B D}} {nor2 X {A n1 B n2}}}
    nand3   {{nand2  n1 {A A B B}} {inv n2 {A n1}} {nand2 Y {A n2 B C}}}
    nand4   {{nand2  n1 {A A B B}} {nand2 n2 {A C B D}} {nor2 n3 {A n1 B n2}} {inv Y {A n3}}}
    nor3    {{nor2   n1 {A A B B}} {inv n2 {A n1}} {nor2 Y {A n2 B C}}}
    nor4    {{nor2   n1 {A A B B}} {nor2 n2 {A C B D}} {nand2 n3 {A n1 B n2}} {inv Y {A n3}}}
    or2     {{nor2   n1 {A A B B}} {inv X {A n1}}}
    or3     {{nor2   n1 {A A B B}} {inv n2 {A C}} {nand2 X {A n1 B n2}}}
    or4     {{nor2   n1 {A A B B}} {nor2 n2 {A C B D}} {nand2 X {A n1 B n2}}}
    nor2b   {{inv    n1 {A B_N}} {nor2 Y {A A B n1}}}
    nand2b  {{inv    n1 {A A_N}} {nand2 Y {A n1 B B}}}
    nand3b  {{inv    n1 {A A_N}} {nand2 n2 {A n1 B B}} {inv n3 {A n2}} {nand2 Y {A n3 B C}}}
    a21o    {{aoi21  n1 {A1 A1 A2 A2 B1 B1}} {inv X {A n1}}}
    a22oi   {{nand2  n1 {A B1 B B2}} {inv n2 {A n1}} {aoi21 Y {A1 A1 A2 A2 B1 n2}}}
    a221oi  {{aoi21  n1 {A1 B1 A2 B2 B1 C1}} {inv n2 {A n1}} {aoi21 Y {A1 A1 A2 A2 B1 n2}}}
}

proc spare_master {type} { $::db findMaster [dict get $::spare_types $type] }

proc map_cell {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(\w+?)_\d+$} $master -> family] || ![dict exists $::spare_steps $family]} {
        error "no mapping of [$inst getName] ($master) to the spare types"
    }
    set name [$inst getName]
    if {$master in $::logic_masters} {
        set type [dict get $::spare_type_of $master]
        dict set ::mapped $type [expr {[dict exists $::mapped $type] ? [dict get $::mapped $type] + 1 : 1}]
        return
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        touch [$iterm getNet]
        $iterm disconnect
    }
    set origin [expr {[dict exists $::origins $name] ? [dict get $::origins $name] : {}}]
    dict unset ::new_cells $name
    dict unset ::origins $name
    odb::dbInst_destroy $inst

    foreach step [dict get $::spare_steps $family] {
        lassign $step type out pins
        set part [new_cell [dict get $::spare_types $type]]
        dict for {pin source} $pins { attach [$part findITerm $pin] [dict get $nets $source] }
        if {![dict exists $nets $out]} { dict set nets $out [new_net] }
        attach [$part findITerm [dict get $::spare_pins $type output]] [dict get $nets $out]
        if {[llength $origin]} { dict set ::origins [$part getName] $origin }
        dict set ::mapped $type [expr {[dict exists $::mapped $type] ? [dict get $::mapped $type] + 1 : 1}]
    }
}

set mapped {}
set logic_masters [lmap type [dict keys $spare_pins] { dict get $spare_types $type }]
set spare_type_of {}
dict for {type master} $spare_types { dict set spare_type_of $master $type }
dict for {name inst} $new_cells {
    if {[regexp $register_masters [[$inst getMaster] getName]]} continue
    map_cell $inst
}
set flop_count 0
dict for {name inst} $new_cells {
    if {[regexp $register_masters [[$inst getMaster] getName]]} { incr flop_count }
}
dict set mapped flop $flop_count
puts $report "patch cells by spare type after mapping:"
dict for {type count} $mapped {
    puts $report [format "  patch %-6s %-18s %4d" $type [dict get $spare_types $type] $count]
}

# A copied cell aims at the cells on its nets, not at the cell that it was
# copied from: only where spares stand can it go.
set origins {}
source flow/eco_targets.tcl

# ============================================================================
# Spares and their state
# ============================================================================
# A spare is free while every input sits on a spare tie net and, for logic,
# the output drives nothing. The base keeps spares and their tie nets
# dont_touch against repair; the change lifts that to rewire them.
foreach net [$block getNets] {
    if {[string match spare_*_tie_*_net [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_tie_* $name]} continue
    set type [dict get $spare_type_of [[$inst getMaster] getName]]
    set idle 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net  [$iterm getNet]
        set pin  [[$iterm getMTerm] getName]
        if {$type eq "flop"} {
            if {$pin eq "D" && ($net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]])} { set idle 0 }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set idle 0 }
        } elseif {$net ne "NULL" && ![string match spare_*_tie_*_net [$net getName]]} {
            set idle 0
        }
    }
    if {$idle} { dict lappend free $type [list $inst [location $inst]] }
}
puts $report "free spares by type before the change:"
dict for {type entries} $free {
    puts $report [format "  free  %-6s %4d" $type [llength $entries]]
}

# Distance from a place to a box {x1 y1 x2 y2}, 0 inside it
proc box_distance {place box} {
    lassign $place x y
    lassign $box x1 y1 x2 y2
    expr {max(0.0, $x1 - $x, $x - $x2) + max(0.0, $y1 - $y, $y - $y2)}
}

# take(TYPE, PLACE, FILTER, REACH, BOX): the free spare of TYPE, for which
# FILTER (a command given the spare) returns 1, nearest to PLACE, where each
# um outside BOX (the box of the pins that the cell joins) counts three
# times; it is then no longer free. Without a box, PLACE stands for it.
proc take {type place {filter {}} {reach {}} {box {}}} {
    if {$reach eq ""} { set reach $::spare_reach }
    if {![llength $box]} { set box [list {*}$place {*}$place] }
    set best {}
    set index 0
    foreach entry [dict get $::free $type] {
        lassign $entry inst spot
        if {[llength $filter] && ![{*}$filter $inst]} { incr index; continue }
        set outside [box_distance $spot $box]
        set away    [distance $place $spot]
        set cost    [expr {$away + 3 * $outside}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $outside $away $index $inst] }
        incr index
    }
    if {![llength $best]} { error "no free spare $type left" }
    lassign $best - outside away index inst
    if {$outside > $reach} {
        error [format "no free spare %s within %.0f um of the pins it joins near (%.1f %.1f): the nearest, %s, is %.1f um outside their box" \
            $type $reach {*}$place [$inst getName] $outside]
    }
    dict set ::free $type [lreplace [dict get $::free $type] $index $index]
    dict set ::used $type [expr {[dict exists $::used $type] ? [dict get $::used $type] + 1 : 1}]
    return [list $inst $away $outside]
}

# Box of the cell's target and the placed pins that it joins: on each net,
# the pin nearest to the target among base cells and spares already bound;
# empty while the cell joins only cells that are still unbound
proc pin_box {inst target} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set best {}
        foreach other [[$iterm getNet] getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [dict exists $::new_cells [$cell getName]]} continue
            set spot [location $cell]
            set away [distance $target $spot]
            if {![llength $best] || $away < [lindex $best 0]} { set best [list $away $spot] }
        }
        if {[llength $best]} {
            lappend xs [lindex $best 1 0]
            lappend ys [lindex $best 1 1]
        }
    }
    if {![llength $xs]} { return {} }
    lappend xs [lindex $target 0]
    lappend ys [lindex $target 1]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

set used {}

# The spare's inputs leave their tie nets and take the patch cell's nets
proc rewire {spare cell} {
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {[string match spare_*_tie_*_net [[$iterm getNet] getName]]} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        $iterm disconnect
        attach [$spare findITerm [[$iterm getMTerm] getName]] $net
    }
    dict unset ::new_cells [$cell getName]
    odb::dbInst_destroy $cell
}

# ============================================================================
# Flops: a spare on the leaf of the register that the new one copies
# ============================================================================
proc clock_root {inst} { root [[$inst findITerm CLK] getNet] }
proc same_clock {root inst} { expr {[clock_root $inst] eq $root} }

# A new flop aims at the middle of the cells that it drives and the cell that
# drives it, or at the register that it copies where the settings say so.
proc flop_target {cell} {
    set places {}
    foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell} continue
            set name [$inst getName]
            lappend places [expr {[dict exists $::targets $name] ? [dict get $::targets $name] : [location $inst]}]
        }
    }
    mean $places
}

dict for {name like} $templates {
    set cell  [register $name]
    set like  [register $like]
    set want  [clock_root $like]
    set aim   [expr {$name in $spare_flop_at_like ? [location $like] : [flop_target $cell]}]
    dict set targets [$cell getName] $aim
    lassign [take flop $aim [list same_clock $want] $spare_flop_reach] spare away

    # The new register's loads move to the spare's Q net, which keeps its chain link.
    set q_net [output $cell]
    foreach load [loads $q_net] { attach $load [output $spare] }
    foreach iterm [$q_net getITerms] { $iterm disconnect }
    dict unset ::touched_nets [$q_net getName]
    odb::dbNet_destroy $q_net
    set d_pin [$spare findITerm D]
    touch [$d_pin getNet]
    $d_pin disconnect
    attach $d_pin [[$cell findITerm D] getNet]
    [$cell findITerm D] disconnect
    dict unset ::new_cells [$cell getName]
    odb::dbInst_destroy $cell
    dict set ::registers $name $spare

    set reset_want [root [[$like findITerm RESET_B] getNet]]
    set reset_have [root [[$spare findITerm RESET_B] getNet]]
    if {$reset_want ne $reset_have} {
        attach [$spare findITerm RESET_B] [[$like findITerm RESET_B] getNet]
        puts $report [format "reset  %-22s moved to the reset net of %s" [$spare getName] [plain [$like getName]]]
    }
    set previous [driver [[$spare findITerm SCD] getNet]]
    set chain_from [expr {$previous eq "NULL" ? "a scan input port" : [plain [[$previous getInst] getName]]}]
    puts $report [format "flop   %-28s -> %-22s %6.1f um  leaf %-32s root %-24s chain after %s" $name [$spare getName] $away \
        [plain [[[$spare findITerm CLK] getNet] getName]] [lindex $want 0] $chain_from]
}

# ============================================================================
# Logic: the nearest free spare of each cell's type to its target
# ============================================================================
# Cells are bound in rounds, from the placed pins inwards: a round takes the
# cells that join a base cell or a bound spare, those with fewest spares near
# their pins first, and binds each near its target and the box of those pins.
# The clamp's own cells go nearest to its target alone, so that it stays
# together.
set patch_cells {}
while {[dict size $new_cells]} {
    set order {}
    dict for {name inst} $new_cells {
        set box [pin_box $inst [dict get $targets $name]]
        if {![llength $box]} continue
        set type [dict get $spare_type_of [[$inst getMaster] getName]]
        set nearest 1e9
        foreach spare [dict get $free $type] {
            set nearest [expr {min($nearest, [box_distance [lindex $spare 1] $box])}]
        }
        lappend order [list $nearest $name $type $box]
    }
    if {![llength $order]} { error "new cells join no placed pin: [dict keys $new_cells]" }
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry - name type box
        set cell   [dict get $new_cells $name]
        set target [dict get $targets $name]
        if {[string match "[odb_name $clamp_instance].*" $name]} { set box {} }
        if {[catch {take $type $target {} {} $box} taken]} {
            set nets [lmap iterm [$cell getITerms] { expr {[$iterm getNet] eq "NULL" ? "-" : [plain [[$iterm getNet] getName]]} }]
            flush $report
            error "[plain $name] on [join $nets ,]: $taken"
        }
        lassign $taken spare away outside
        rewire $spare $cell
        dict set patch_cells [$spare getName] 1
        puts $report [format "bind   %-36s %-6s -> %-24s %6.1f um from its target, %6.1f um outside its pins' box" \
            [plain $name] $type [$spare getName] $away $outside]
    }
}
dict for {name like} $templates {
    dict set patch_cells [[register $name] getName] 1
}

# ============================================================================
# Spare buffers on long nets
# ============================================================================
# A changed net whose loads lie far from its driver gets spare buffers along
# the way, each taking the loads beyond it.
proc spread {net {depth 0}} {
    if {$depth > 8} { error "[plain [$net getName]] needs more than 8 spare buffers" }
    set driver [driver $net]
    if {$driver eq "NULL"} return
    set here [location [$driver getInst]]
    set far {}
    foreach load [loads $net] {
        if {![dict exists $::patch_cells [[$load getInst] getName]]} continue
        if {[distance $here [location [$load getInst]]] > $::spare_buffer_length} { lappend far $load }
    }
    if {![llength $far]} return
    set aim  [mean [lmap load $far { location [$load getInst] }]]
    set span [distance $here $aim]

    # The buffer is the free spare that stands nearest to a step of three
    # quarters of the buffering length along the way to the far loads, each um
    # that it adds to the way counting as one more um off the step. One less
    # than 0.4 of a step from the driver is no use.
    set step [expr {min($span, 0.75 * $::spare_buffer_length)}]
    set best {}
    set index 0
    foreach entry [dict get $::free buf] {
        set spot  [lindex $entry 1]
        set ahead [distance $here $spot]
        if {$ahead < 0.4 * $step} { incr index; continue }
        set cost  [expr {$ahead + [distance $spot $aim] - $span}]
        set score [expr {$cost + abs($ahead - $step)}]
        if {![llength $best] || $score < [lindex $best 0]} { set best [list $score $cost $index] }
        incr index
    }
    # Without a spare buffer in reach the net stays as it is, and the routed
    # layout's slew and timing judge it.
    if {[llength $best]} { lassign $best - detour index }
    if {![llength $best] || $detour > $::spare_reach} {
        puts $::report [format "unbuffered %-36s %d loads %.0f um from the driver: no free spare buf adds less than %.0f um" \
            [plain [$net getName]] [llength $far] $span $::spare_reach]
        return
    }
    set buffer [lindex [dict get $::free buf] $index 0]
    dict set ::free buf [lreplace [dict get $::free buf] $index $index]
    dict set ::used buf [expr {[dict exists $::used buf] ? [dict get $::used buf] + 1 : 1}]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
    attach [$buffer findITerm A] $net
    set out [new_net]
    attach [$buffer findITerm X] $out
    dict set ::patch_cells [$buffer getName] 1
    foreach load $far { attach $load $out }
    puts $::report [format "buffer %-24s on %-36s %d loads, %.0f um from the driver" [$buffer getName] [plain [$net getName]] \
        [llength $far] [distance $here [location $buffer]]]
    spread $out [expr {$depth + 1}]
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    spread $net
}

# ============================================================================
# Figures against the base
# ============================================================================
if {[dict size $new_cells]} { error "cells left unbound: [dict keys $new_cells]" }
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
puts $report "spares used by type:"
dict for {type count} $used {
    puts $report [format "  used  %-6s %-18s %4d" $type [dict get $spare_types $type] $count]
}

# ============================================================================
# Changed nets, and those that lost a pin
# ============================================================================
# The router lays a net that lost a pin again, and one that only gained pins
# keeps its wire and gets the way to each new pin.
set changed {}
set lost    {}
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend changed $name
    if {![dict exists $base_pins $name]} continue
    set now [net_pins $net]
    foreach pin [dict get $base_pins $name] {
        if {$pin ni $now} { lappend lost $name; break }
    }
}
foreach {file names} [list eco_nets.txt $changed eco_nets_lost.txt $lost] {
    set channel [open $build/$file w]
    puts $channel [join $names \n]
    close $channel
}

puts $report [format "cells_added    %d" $added]
puts $report [format "cells_removed  %d" $gone]
puts $report [format "cells_resized  %d" $resized]
puts $report [format "cells_moved    %d" $moved]
puts $report [format "nets_changed   %d" [llength $changed]]
puts $report [format "nets_lost_pin  %d" [llength $lost]]
close $report
if {$added || $gone || $resized || $moved} { error "the change added, removed, resized or moved cells" }

write_def $build/eco_patched.def
