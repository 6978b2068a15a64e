# ----------------------------------------------------------------------------
# reset_tied.tcl : netlist copy with one flop's reset tied high
# ----------------------------------------------------------------------------

set netlist $::env(RESET_NETLIST)
set tied    $::env(RESET_TIED)
set pattern $::env(RESET_FLOP)

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_verilog $netlist
link_design $::env(TOP)
set block [ord::get_db_block]

# Flop named by the pattern
set found {}
foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
}
if {[llength $found] != 1} {
    puts "flop: [llength $found] instances match $pattern, not one"
    exit 1
}
set flop  [lindex $found 0]
set reset [$flop findITerm RESET_B]
if {$reset eq "NULL" || $reset eq ""} {
    puts "flop: [$flop getName] ([[$flop getMaster] getName]) has no RESET_B pin"
    exit 1
}
set reset_net [$reset getNet]

# Reset pin moved to a new tie-high cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] reset_tied_high]
set high [odb::dbNet_create $block reset_tied_high_net]
[$tie findITerm L_HI] connect $high
$reset disconnect
$reset connect $high

puts "flop [$flop getName] ([[$flop getMaster] getName]): RESET_B moved from [$reset_net getName] to a tie-high cell"
write_verilog $tied
