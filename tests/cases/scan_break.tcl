# ----------------------------------------------------------------------------
# scan_break.tcl : netlist copy with one scan link broken
# ----------------------------------------------------------------------------

set netlist $::env(SCAN_NETLIST)
set broken  $::env(SCAN_BROKEN)
set chain   $::env(BREAK_CHAIN)

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_verilog $netlist
link_design $::env(TOP)
set block [ord::get_db_block]

# Flops of the chain, in shift order
set order  [open $::env(SCAN_ORDER)]
set flops {}
foreach line [split [read $order] "\n"] {
    if {[lindex $line 0] eq $chain} { lappend flops [lindex $line 1] }
}
close $order

# The middle flop takes its SCD from the Q net that fed its predecessor's SCD,
# so the predecessor drops out and the chain is one flop short.
set middle [expr {[llength $flops] / 2}]
set victim [$block findInst [lindex $flops $middle]]
set bypass [[[$block findInst [lindex $flops [expr {$middle - 1}]]] findITerm SCD] getNet]
set scd    [$victim findITerm SCD]
$scd disconnect
$scd connect $bypass

puts "chain $chain: [$victim getName] reads [$bypass getName], bypassing [lindex $flops [expr {$middle - 1}]]"
write_verilog $broken
