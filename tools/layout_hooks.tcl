# ----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr commands that the layout stages call
# ----------------------------------------------------------------------------

# keep_layers(NETS, LAYERS): the routers keep NETS to the layer range LAYERS
# (Metal2-Metal3), by laypnr's per-net routing rule
proc keep_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers $nets
}
