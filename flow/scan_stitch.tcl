# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/scan.tcl
set build $::env(BUILD)

read_db $build/spares.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# The net on an output pin, made if the pin drives nothing yet
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[string map {\\ {} . _ / _ \[ _ \] _ $ _} [[$iterm getInst] getName]]"]
        $iterm connect $net
    }
    return $net
}

# A cell left driving nothing goes, and so does whatever then fed only it
proc remove_unloaded {block inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return }
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $inputs] {
        if {$net eq "NULL" || [$net isSpecial] || [$net getBTermCount]} continue
        set loads [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
        if {[llength $loads]} continue
        set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
        odb::dbNet_destroy $net
        foreach driver $drivers { remove_unloaded $block $driver }
    }
}

set report [open $build/scan_stitch.rpt w]
dict for {clock indexes} $scan_chains {

    # ========================================================================
    # Scan flops of the clock, split into chains by x
    # ========================================================================
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        lassign [$inst getLocation] x y
        lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    }
    set flops [lsort -real -index 0 $flops]
    set count [llength $indexes]
    set total [llength $flops]

    for {set chain 0} {$chain < $count} {incr chain} {
        set index [lindex $indexes $chain]
        set members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

        # Serpentine order: up one column, down the next (lsort is stable)
        set left [lindex $members 0 0]
        set ordered {}
        foreach flop $members {
            lassign $flop x y inst
            set column [expr {int(($x - $left) / $scan_column_width)}]
            lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        set ordered [lsort -real -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]

        # ====================================================================
        # Stitch scan_in, each Q to the next SCD, and the last Q to scan_out
        # ====================================================================
        set previous [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
        foreach flop $ordered {
            set inst [lindex $flop 2]
            [$inst findITerm SCD] connect $previous
            set previous [output_net $block [$inst findITerm Q]]
        }

        # The RTL ties scan_out low: the tie is cut off and the port joins the last Q.
        set port [$block findBTerm "$scan_out_port\[$index\]"]
        set tied [$port getNet]
        $port connect $previous
        if {![$tied getBTermCount]} {
            set drivers [lmap iterm [$tied getITerms] { $iterm getInst }]
            odb::dbNet_destroy $tied
            foreach driver $drivers { remove_unloaded $block $driver }
        }

        puts $report [format "chain %d  %-9s %5d flops" $index $clock [llength $ordered]]
    }
}
close $report

write_db  $build/scan_stitch.odb
write_def $build/scan_stitch.def
