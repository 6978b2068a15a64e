# ----------------------------------------------------------------------------
# detail.tcl : port buffers, repair and detailed placement
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/place.tcl
source flow/report.tcl
set build $::env(BUILD)

read_db $build/scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)
set_dont_use $repair_dont_use
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports passes over inputs under case analysis, so these get theirs here.
foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set loads [lsearch -all -inline -not -exact [get_pins -of_objects $net] $port]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $loads]]]]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name "[get_name $port]_buffer" -net_name "[get_name $port]_buffered"
}

# Port buffers are named after their port, bus bit included, which SPEF and
# LVS readers then take for a bus bit: the brackets are dropped.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {^[^\\]*\[[0-9]+\]_buffer} [$object getName]]} {
        $object rename [string map {[ _ ] {}} [$object getName]]
    }
}

# ============================================================================
# SRAM ties
# ============================================================================
# Synthesis drives every constant SRAM input from one tie cell of each level
# through trees of buffers and inverters, and repair would give each such pin
# a tie of its own. Instead, each macro's constant pins leave those trees and
# share ties in groups along the pin edge.
set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Constant macro pins by level, traced from every tie but the spares' own
set constant_pins {}
set tree_cells    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || $master ni [dict values $sram_tie_cells]} continue
    set frontier [list [list $inst [expr {$master eq [dict get $sram_tie_cells high] ? "high" : "low"}]]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry driver level
        lappend tree_cells $driver
        set net [[output_iterm $driver] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[[$load getMaster] isBlock]} {
                lappend constant_pins [list $iterm $level]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend frontier [list $load $level]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend frontier [list $load [expr {$level eq "high" ? "low" : "high"}]]
            }
        }
    }
}

set pins_of {}
foreach entry $constant_pins {
    lassign $entry iterm level
    set box [$iterm getBBox]
    dict lappend pins_of [[$iterm getInst] getName] \
        [list $level [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    $iterm disconnect
}

# Buffers, inverters and ties of the trees that now drive nothing go, deepest first.
set removed 0
foreach inst [lreverse $tree_cells] {
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    incr removed
}

# Free spot for a tie at X, or up to five tie widths either side, in the
# nearest row on the pin side of EDGE, clear of blockages and earlier ties
set tie_boxes [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc tie_spot {x edge below width} {
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {($below ? [$box yMax] > $edge : [$box yMin] < $edge) || [$box xMin] > $x || [$box xMax] < $x} continue
        lappend rows [list [expr {$below ? $edge - [$box yMax] : [$box yMin] - $edge}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row  [lindex $entry 1]
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
            set left [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / $site + $step * ceil(double($width) / $site)) * $site}]
            set spot [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            set clear 1
            foreach taken $::tie_boxes {
                lassign $taken x1 y1 x2 y2
                if {$left < $x2 && $left + $width > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { set clear 0; break }
            }
            if {$clear} { return [list $spot [$row getOrient]] }
        }
    }
    error "no row beside the pin edge at x [expr {double($x) / $::dbu}] um"
}

# Groups in order along the edge, each with one tie at its middle
set span   [expr {round($sram_tie_span * $dbu)}]
set added  0
dict for {macro pins} $pins_of {
    set box    [[$block findInst $macro] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set below  [expr {[tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]] < $middle}]
    set edge   [expr {$below ? [$box yMin] : [$box yMax]}]
    set stem   [string map {\\ {} [ {} ] {}} $macro]
    foreach level {low high} {
        set master  [$db findMaster [dict get $sram_tie_cells $level]]
        set groups  {}
        set group   {}
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $level]] {
            if {[llength $group] && ([llength $group] >= $sram_tie_loads || [lindex $pin 1] - [lindex $group 0 1] > $span)} {
                lappend groups $group
                set group {}
            }
            lappend group $pin
        }
        if {[llength $group]} { lappend groups $group }
        # Repair gives every pin of a tie net its own tie unless the net is
        # dont_touch, and the detailed placer pushed free ties out of the band
        # of interface flops in front of the macro, so the ties are FIRM.
        set index 0
        foreach group $groups {
            set name "${stem}_tie_${level}_$index"
            set tie  [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block "${name}_net"]
            [output_iterm $tie] connect $net
            foreach pin $group { [lindex $pin 3] connect $net }
            $net setDoNotTouch 1
            lassign [tie_spot [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}] $edge $below [$master getWidth]] spot orient
            $tie setOrient $orient
            $tie setLocation [lindex $spot 0] [lindex $spot 1]
            $tie setPlacementStatus FIRM
            lappend tie_boxes $spot
            incr index
        }
        incr added $index
        puts [format "sram ties %-44s %-4s %3d pins  %2d ties" [string map {\\ {}} $macro] $level \
            [llength [lsearch -all -index 0 $pins $level]] $index]
    }
}
puts [format "sram ties: %d pins on %d ties, %d cells of the old tie trees removed" [llength $constant_pins] $added $removed]

# ============================================================================
# Read-capture drivers
# ============================================================================
# A grade that sets capture_buffer_cell gives each read-capture flop in a
# capture region a buffer of that cell beside it, in its region, for every
# load but the scan chain's, and the buffer stays as placed. The flops are the
# smallest scan flops, and their outputs cross the channel to the logic; left
# to repair, the first buffer stood up to 500 um away, and the flop drove that
# wire at 1.4 ns of slew (run record 032).
proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}
proc read_capture {inst} {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} { return 0 }
    set source [[$d getNet] getFirstOutput]
    for {set depth 0} {$depth < 3 && $source ne "NULL"} {incr depth} {
        set master [[$source getInst] getMaster]
        if {[$master isBlock]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return 0 }
        set input [first_input [$source getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set source [[$input getNet] getFirstOutput]
    }
    return 0
}
if {[info exists capture_buffer_cell] && $capture_buffer_cell ne ""} {
    set buffer_master [$db findMaster $capture_buffer_cell]
    set buffered 0
    foreach group [$block getGroups] {
        if {![string match capture_* [$group getName]]} continue
        foreach inst [$group getInsts] {
            if {![read_capture $inst]} continue
            set q [$inst findITerm Q]
            if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
            set loads {}
            foreach iterm [[$q getNet] getITerms] {
                if {$iterm eq $q || [[$iterm getMTerm] getName] eq "SCD"} continue
                lappend loads $iterm
            }
            if {![llength $loads]} continue
            set name "capture_buffer_$buffered"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set net    [odb::dbNet_create $block "${name}_net"]
            foreach iterm $loads { $iterm disconnect; $iterm connect $net }
            [$buffer findITerm A] connect [$q getNet]
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            $group addInst $buffer
            set_dont_touch [get_cells $name]
            incr buffered
        }
    }
    puts "read capture: $buffered flops get a $capture_buffer_cell beside them"
}

# ============================================================================
# Repair
# ============================================================================
# A grade that sets spares_held_in_repair legalizes the spare logic where the
# spare stage put it and holds it there while repair adds its buffers.
if {[info exists spares_held_in_repair] && $spares_held_in_repair} {
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} { $inst setPlacementStatus FIRM }
    }
}
repair_design -max_utilization $max_utilization -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_max_wire

# A grade that sets reset_tree_held keeps the trees that net repair has just
# built from each reset synchronizer to the reset pins as they are, through
# every later repair. Left open, timing repair strung buffers of drive 1 and 2
# along them, and the routed repair cut those nets into chains of sixty
# buffers against crosstalk, which no limit asks for: recovery into the
# read-capture flops then missed by 4.85 ns (run record 032).
if {[info exists reset_tree_held] && $reset_tree_held} {
    set held_nets  {}
    set held_cells {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL"} continue
        set net [$pin getNet]
        while {$net ne "NULL" && ![dict exists $held_nets $net]} {
            dict set held_nets $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} break
            dict set held_cells [$driver getInst] 1
            set input [first_input [$driver getInst]]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
    }
    foreach net  [dict keys $held_nets]  { $net setDoNotTouch 1 }
    foreach inst [dict keys $held_cells] { $inst setDoNotTouch 1 }
    puts "reset trees: [dict size $held_nets] nets and [dict size $held_cells] buffers held"
}
# A grade that names its scan enable port in scan_tree_held keeps that tree,
# as scan stitching and net repair built it, out of timing repair, which
# otherwise rebuffers it past the kit's fanout limit of 8.
set scan_held {}
if {[info exists scan_tree_held] && $scan_tree_held ne ""} {
    set frontier [list [[$block findBTerm $scan_tree_held] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        lappend scan_held $net
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch]} continue
            lappend scan_held $inst
            $inst setDoNotTouch 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend frontier [$out getNet] }
            }
        }
    }
    puts "scan enable tree: [llength $scan_held] nets and buffers held through timing repair"
}
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
foreach object $scan_held { $object setDoNotTouch 0 }
detailed_placement

# Spare logic and its ties keep the place that legalization gave them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} { $inst setPlacementStatus FIRM }
}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage placed

write_db  $build/placed.odb
write_def $build/placed.def
