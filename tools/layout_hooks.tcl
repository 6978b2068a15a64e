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
