# ----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr commands that the layout stages call
# ----------------------------------------------------------------------------

# keep_layers(NETS, LAYERS): the routers keep NETS to the layer range LAYERS
# (Metal2-Metal3), by laypnr's per-net routing rule
proc keep_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers $nets
}

# repair_hold_missed(MARGIN, UTILIZATION): hold repair that pads only the ends
# under MARGIN (laypnr otherwise pads ends that meet it too)
proc repair_hold_missed {margin utilization} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -max_utilization $utilization
}

# repair_setup_few(MARGIN, UTILIZATION): setup repair by steps that change a
# few cells at a time, each timed, and with no cell moved, for an ECO on a
# routed layout (laypnr's whole-design steps otherwise rebuffer and resize
# hundreds of cells for a few ends)
proc repair_setup_few {margin utilization} {
    repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves -max_utilization $utilization
}
