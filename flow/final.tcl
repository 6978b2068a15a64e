# ----------------------------------------------------------------------------
# final.tcl : final DEF and netlist of the routed block
# ----------------------------------------------------------------------------

source $::env(FLOW_CONFIG)/route.tcl
set build $::env(BUILD)

read_db $build/routed.odb

write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
