# ----------------------------------------------------------------------------
# eco_route.tcl : route changed nets with every other wire held
# ----------------------------------------------------------------------------

source flow/config/floorplan.tcl
source flow/config/eco_route.tcl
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
# Only the changed nets are regular in the scratch DEF; a held net left regular
# would be routed again, so any other regular net stops the step.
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
global_route -congestion_iterations $eco_congestion_rounds -congestion_report_file ${stem}_congestion.rpt -verbose

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc ${stem}_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $eco_route_iterations -droute_time_limit $eco_route_time_limit -verbose 1
check_antennas -report_file ${stem}_antenna.rpt

# ============================================================================
# Result checks
# ============================================================================
set violations 0
if {[file exists ${stem}_drc.rpt]} {
    set channel [open ${stem}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set unrouted {}
dict for {name -} $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
puts "router violations $violations, changed nets without wiring [llength $unrouted]"

write_def $out

if {$violations} { error "the router left $violations violations (${stem}_drc.rpt)" }
if {[llength $unrouted]} { error "changed nets left without wiring: [lrange $unrouted 0 9]" }
