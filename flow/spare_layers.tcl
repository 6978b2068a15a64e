# ----------------------------------------------------------------------------
# spare_layers.tcl : spare nets kept to the lower metals
# ----------------------------------------------------------------------------

# Tie nets, the spare flops' chain links and the nets that the planned change
# rewires stay on the lower metals, so that a metal-only change can lay them
# again there and keep every mask above.
source $::env(FLOW_CONFIG)/spares.tcl
source $::env(LAYOUT_HOOKS)
set spare_nets    {}
set rewired_nets  {}
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match spare_* $name] || [string match scan_spare_* $name]} { lappend spare_nets $name }
    foreach pattern $spare_rewired_nets {
        if {[string match $pattern $name]} { lappend rewired_nets $name }
    }
}
keep_layers $spare_nets $spare_layers
keep_layers $rewired_nets $spare_rewired_layers
