# ----------------------------------------------------------------------------
# equiv_netlist.tcl : netlists of one stage for the equivalence check
# ----------------------------------------------------------------------------

set stage  $::env(EQUIV_STAGE)
set folder $::env(EQUIV_FOLDER)
set file   $::env(EQUIV_FILE)
set top    $::env(TOP)

# ============================================================================
# Netlist of the stage
# ============================================================================
if {$stage eq "placed"} {
    read_db $::env(BUILD)/placed.odb
} else {
    foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_verilog $::env(BUILD)/synth/$top.v
    link_design $top
}
set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Copy without the scan outputs
# ============================================================================
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
# ============================================================================
# Unused spares
# ============================================================================
# The placed netlist holds spare cells that serve no function: gates with open
# outputs, their tie cells, and flops whose D is tied and whose Q reaches
# only the next flop's scan input. The copy leaves them out and closes each
# scan chain over its spare flops, so that registers pair one to one. With
# scan_en at 0 no spare reaches an output or a register, and sign-off's own
# equivalence check reads the netlist with them.
set spares 0
# Held nets, such as the spare nets and a grade's reset trees, let the spares
# go; the copy is only read by the proof.
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
        set link [$scan_in getNet]
        set out  [[$inst findITerm Q] getNet]
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $link
        }
    }
    odb::dbInst_destroy $inst
    incr spares
}
puts "unused spares left out: $spares"

write_verilog $folder/in/$file

# ============================================================================
# Copy with one gate flipped
# ============================================================================
# The first NAND, by bit, that drives the D pin of an AHB read data register
# becomes a NOR. A read shows the change within a few hclk cycles of reset.
set registers {}
foreach inst [$block getInsts] {
    if {[string match "u_ahb.hrdata*" [$inst getName]]} {
        lappend registers [$inst getName]
    }
}

set gate NULL
foreach name [lsort -dictionary $registers] {
    set driver [[[[$block findInst $name] findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_nand2_1"} {
        set gate [$driver getInst]
        break
    }
}
if {$gate eq "NULL"} { error "no NAND gate drives an AHB read data register" }

$gate swapMaster [$db findMaster sg13g2_nor2_1]
write_verilog $folder/bad/in/$file

set note [open $folder/bad/flipped.txt w]
puts $note "flipped [$gate getName] in the $stage netlist from sg13g2_nand2_1 to sg13g2_nor2_1, driving $name/D"
close $note
