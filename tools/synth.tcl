# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of trk_top
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl OUT_FOLDER; the kit's views and the sources come from the environment.

set out [lindex $argv 0]
file mkdir $out

# ============================================================================
# Libraries and views
# ============================================================================
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }
set_thread_count $::env(THREADS)

# ============================================================================
# Cells
# ============================================================================
# Scan flops come in after the floorplan, and delay cells only with hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# A change to be made from spare cells maps to their types alone (SYNTH_CELLS).
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
    set barred {}
    foreach cell [get_lib_cells *] {
        if {[get_name $cell] ni $::env(SYNTH_CELLS)} { lappend barred $cell }
    }
    set_dont_use $barred
}

# ============================================================================
# Registers
# ============================================================================
# Every register of the RTL keeps its cell and polarity, so the sign-off RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design and constraints
# ============================================================================
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend defines -define $define }
}
read_rtl -top $::env(TOP) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The stages guide the equivalence proof and leave the netlist unchanged.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# ============================================================================
# Results
# ============================================================================
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -flat $out/$::env(TOP).v
