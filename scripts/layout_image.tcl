# ----------------------------------------------------------------------------
# layout_image.tcl : picture of a placed or routed layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Without a window, gui::set_display_controls does nothing: save_image takes
# the controls itself. Rails, straps, pins and row blockages would hide the cells.
set hidden {Nets/Power Nets/Ground Layers/Metal1 Layers/TopMetal1 Misc/Instances/Pins Blockages/Placement}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 700}]
save_image -width $width {*}$options $::env(IMAGE_PNG)
