# ----------------------------------------------------------------------------
# scan_swap.tcl : flops to scan flops, scan enable connected
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/scan.tcl
set build $::env(BUILD)

read_db $build/grid.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Flops by clock, and those left out of the chains
# ============================================================================
# A synchronizer's first stage samples only another clock (an input port counts as
# the flop's own), and a flop without a timed start point (the first stage of a reset synchronizer, whose D is tied)
# holds nothing to test. Neither is scanned, so no chain can end on a first stage.
set domain   {}
set left_out {}
foreach clock [dict keys $scan_chains] {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![dict exists $scan_twins [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        dict set domain $name $clock

        set data [lsearch -inline -index 0 -exact [lmap pin [get_pins -of_objects $cell] { list [get_name $pin] $pin }] D]
        set starts [get_fanin -to [lindex $data 1] -startpoints_only -flat]
        set clocks {}
        foreach start $starts {
            if {[get_property $start is_port]} { lappend clocks $clock }
            foreach start_clock [get_property $start clocks] { lappend clocks [get_name $start_clock] }
        }
        set clocks [lsort -unique $clocks]
        if {![llength $clocks]} {
            dict set left_out $name "constant D"
        } elseif {$clock ni $clocks} {
            dict set left_out $name "samples [join $clocks ,]"
        }
    }
}

# ============================================================================
# Swap
# ============================================================================
# The scan twin has two more pins, which dbInst swapMaster refuses: the flop is
# rebuilt under its own name with the same connections.
set enable [$block findNet $scan_enable_port]
set swapped 0
dict for {name clock} $domain {
    if {[dict exists $left_out $name]} continue
    set inst [$block findInst $name]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $inst }
    [$inst findITerm SCE] connect $enable
    incr swapped
}
global_connect

set report [open $build/scan_swap.rpt w]
puts $report "swapped   $swapped"
puts $report "left_out  [dict size $left_out]"
dict for {name reason} $left_out { puts $report "  $name  $reason" }
close $report

write_db  $build/scan_swap.odb
write_def $build/scan_swap.def
