# ----------------------------------------------------------------------------
# eco_route.tcl : route changed nets with every other wire held
# ----------------------------------------------------------------------------

source $::env(FLOW_CONFIG)/floorplan.tcl
source $::env(FLOW_CONFIG)/eco_route.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(ECO_ROUTE_DEF)

set block [ord::get_db_block]
set out   $::env(ECO_ROUTE_OUT)
set stem  [file rootname $out]

# ============================================================================
# Changed nets
# ============================================================================
# A held net left regular would be routed again. Any regular net that is not
# listed as changed therefore stops the step.
set channel [open $::env(ECO_ROUTE_NETS)]
set changed {}
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne ""} { dict set changed $name 1 }
}
close $channel
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $changed [$net getName]]} {
        error "net [$net getName] is regular in the scratch DEF but not listed as changed"
    }
}
dict for {name -} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is not in the scratch DEF" }
    if {[$net isSpecial]} { error "changed net $name is special in the scratch DEF" }
}
puts "changed nets [dict size $changed]"

# ============================================================================
# Global route
# ============================================================================
lassign [split $signal_layers -] bottom_layer -
set top_layer $::env(ECO_ROUTE_TOP)
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
dict for {layer adjustment} $eco_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow is left to the detailed router, which sees every held shape that
# the global router counts only in part; its violations decide.
global_route -congestion_iterations $eco_congestion_rounds -congestion_report_file ${stem}_congestion.rpt -verbose \
    -allow_congestion

# ============================================================================
# Detailed route
# ============================================================================
# A call that leaves violations is followed by one more with another seed,
# which starts from the wires that the last one left.
for {set round 0} {$round < $eco_route_rounds} {incr round} {
    detailed_route -output_drc ${stem}_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $eco_route_iterations -droute_time_limit $eco_route_time_limit -verbose 1 -or_seed $round
    if {![detailed_route_num_drvs]} break
}
check_antennas -report_file ${stem}_antenna.rpt

# ============================================================================
# Result checks
# ============================================================================
# Violations as the router counts them and as its report lists them; a
# report with text but no listed violation is not taken as clean.
set violations [detailed_route_num_drvs]
set channel [open ${stem}_drc.rpt]
set report [read $channel]
close $channel
set listed [regexp -all -line {^\s*violation type:} $report]
if {!$listed && [string trim $report] ne ""} { error "${stem}_drc.rpt lists no violation but is not empty" }
set violations [expr {max($violations, $listed)}]
# Pieces of a net that its shapes join: each wire shape, via and pin is a
# piece {layers box}, and two pieces touch where they share a layer and their
# boxes meet. A pin counts by its bounding box on each layer of its shapes.
proc touch {a b} {
    lassign $a layers_a box_a
    lassign $b layers_b box_b
    lassign $box_a ax1 ay1 ax2 ay2
    lassign $box_b bx1 by1 bx2 by2
    if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} { return 0 }
    foreach layer $layers_a {
        if {$layer in $layers_b} { return 1 }
    }
    return 0
}

proc term_piece {box mpins} {
    set layers {}
    foreach mpin $mpins {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $layers} { lappend layers [$layer getName] }
        }
    }
    list $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_pieces {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [term_piece [$iterm getBBox] [[$iterm getMTerm] getMPins]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend terms [list [list [[$box getTechLayer] getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    set wires {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths  [odb::dbWirePathItr]
        set path   [odb::dbWirePath]
        set shape  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape cget -layer] getName]]
                }
                lappend wires [list $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    list $terms $wires
}

# Terminals of NET that no path of wiring joins to the first terminal
proc open_terms {net} {
    lassign [net_pieces $net] terms wires
    set pieces [concat $terms $wires]
    set reached [dict create 0 1]
    set queue {0}
    while {[llength $queue]} {
        set queue [lassign $queue index]
        set piece [lindex $pieces $index]
        for {set other 0} {$other < [llength $pieces]} {incr other} {
            if {[dict exists $reached $other]} continue
            if {[touch $piece [lindex $pieces $other]]} {
                dict set reached $other 1
                lappend queue $other
            }
        }
    }
    set open 0
    for {set index 0} {$index < [llength $terms]} {incr index} {
        if {![dict exists $reached $index]} { incr open }
    }
    return $open
}

set unrouted {}
dict for {name -} $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set open [open_terms $net]
    if {$open} { lappend unrouted "$name ($open open)" }
}
puts "router violations $violations, changed nets with open terminals [llength $unrouted]"

write_def $out

if {$violations} { error "the router left $violations violations (${stem}_drc.rpt)" }
if {[llength $unrouted]} { error "changed nets not fully routed: [lrange $unrouted 0 9]" }
