# ----------------------------------------------------------------------------
# grid.tcl : power grid and block supply pins
# ----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(FLOW_CONFIG)/grid.tcl
source $::env(FLOW_CONFIG)/floorplan.tcl
set build $::env(BUILD)

read_db $build/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)

# ============================================================================
# Supply nets
# ============================================================================
foreach pattern $power_pins {
    add_global_connection -net $power_net -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
    add_global_connection -net $ground_net -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================
# TopMetal1 straps are the block's supply pins, and TopMetal2 stays free for the chip.
# The rails join TopMetal1 directly: Metal5 straps over the rows cut the rails under
# them off from TopMetal1 (PDN-0179), so Metal5 carries straps over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $vertical_strap 0]

lassign $rail layer width
add_pdn_stripe -grid core -layer $layer -width $width -followpins

lassign $vertical_strap layer width pitch offset spacing
add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing \
    -extend_to_boundary

add_pdn_connect -grid core -layers [list [lindex $rail 0] [lindex $vertical_strap 0]]

# ============================================================================
# SRAM grid
# ============================================================================
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters && $master ni $sram_cells} { lappend sram_cells $master }
}
define_pdn_grid -macro -name sram -cells $sram_cells -grid_over_boundary \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]

lassign $sram_strap layer width pitch offset spacing
add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing
add_pdn_connect -grid sram -layers [list Metal4 $layer]
add_pdn_connect -grid sram -layers [list $layer [lindex $vertical_strap 0]]

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db  $build/grid.odb
write_def $build/grid.def
