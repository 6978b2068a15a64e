# ----------------------------------------------------------------------------
# power_breakdown.tcl : instance power and register clock-pin power
# ----------------------------------------------------------------------------

set signoff_dir $::env(POWER_DIR)
set out_dir     $::env(POWER_OUT)
set cell_lib    $::env(POWER_LIB)
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
file mkdir $out_dir

# ============================================================================
# Typical corner, routed layout and its parasitics
# ============================================================================
set macro_libs [lsort [glob -nocomplain $signoff_dir/power/macro*.lib]]
if {$macro_libs eq ""} { error "no SRAM Liberty in $signoff_dir/power" }
foreach lib [list $cell_lib {*}$macro_libs] { read_liberty $lib }
read_db $signoff_dir/layout/final.odb

set spef $signoff_dir/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# ============================================================================
# Port loads and workload activity
# ============================================================================
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $signoff_dir/power/ports.sdc

# The activity file fills ::so::activity, keyed by pin name with dots, and
# sets every pin from it.
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc activity_key {pin} {
    return [string map {\\ {} / .} [get_full_name $pin]]
}

# ============================================================================
# Instance power and pins
# ============================================================================
set power_table [open $out_dir/instances.tsv w]
set pin_table   [open $out_dir/pins.tsv w]
puts $power_table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pin_table   "instance\tpin\tdirection\tclock\tnet\tdensity\tduty"
set registers {}
set missing {}

foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $power_table [join [list [plain_name $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} { error "[plain_name $inst]: no Liberty cell for $cell" }

    set clock_pin ""
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set port [$pin liberty_port]
        set is_clock [get_property $port is_clock]
        set key [activity_key $pin]
        if {![info exists ::so::activity($key)] || [lindex [get_property $pin activity] 2] ne "user"} {
            lappend missing $key
            continue
        }
        puts $pin_table [join [list [plain_name $inst] [$pin port_name] [get_property $pin direction] $is_clock \
            [plain_name [$pin net]] {*}$::so::activity($key)] \t]
        if {[get_property $port is_register_clock] || ($is_clock && $cell in $clock_gate_cells)} {
            if {$clock_pin ne ""} { error "[plain_name $inst]: two clock pins" }
            set clock_pin $pin
        }
    }
    if {$clock_pin ne "" && ![get_property [$inst liberty_cell] is_memory]} {
        lappend registers [list $inst $clock_pin]
    }
}

# Ports are written as pins of the instance "port".
set block [ord::get_db_block]
foreach port [get_ports *] {
    set name [plain_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    if {$net eq "NULL" || ![info exists ::so::activity($name)]} {
        lappend missing $name
        continue
    }
    puts $pin_table [join [list port $name [get_property $port direction] 0 [$net getName] {*}$::so::activity($name)] \t]
}
close $power_table
close $pin_table
if {$missing ne ""} {
    error "[llength $missing] connected pins or ports have no workload activity: [lrange $missing 0 9]"
}

# ============================================================================
# Clock-pin part of every register
# ============================================================================
# Every other pin of the register keeps its duty at zero density, so the clock
# pin's state-dependent tables are weighted as in the workload. An instance's
# power depends only on its own pins, so all registers are cleared at once.
foreach entry $registers {
    lassign $entry inst clock_pin
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || $pin eq $clock_pin} continue
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity([activity_key $pin]) 1]
    }
}

set register_table [open $out_dir/registers.tsv w]
puts $register_table "instance\tcell\tclock_pin\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach entry $registers {
    lassign $entry inst clock_pin
    puts $register_table [join [list [plain_name $inst] [get_property $inst ref_name] [$clock_pin port_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $register_table
puts "registers [llength $registers]"
