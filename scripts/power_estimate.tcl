# ----------------------------------------------------------------------------
# power_estimate.tcl : workload power of a layout before routing
# ----------------------------------------------------------------------------

foreach lib $::env(TYP_LIBS) { read_liberty $lib }
read_db $::env(EST_DB)
source $::env(RC_SETTINGS)
set_cmd_units -time ns -capacitance pF -resistance kOhm

estimate_parasitics -placement

# Activity of the workload's gate-level run, in the namespace that its file fills
namespace eval ::so {}
source $::env(EST_ACTIVITY)

# ============================================================================
# Each instance, and the pins left without simulated activity
# ============================================================================
set table [open $::env(EST_OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set missing 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} { incr missing }
    }
}
close $table

set summary [open $::env(EST_OUT)/summary.txt w]
puts $summary "pins $pins"
puts $summary "pins_without_activity $missing"
close $summary
report_power
