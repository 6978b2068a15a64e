# ----------------------------------------------------------------------------
# layout_image.tcl : picture of a placed or routed layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Rails would hide the cells: only the straps above them are drawn
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -width 1200 $::env(IMAGE_PNG)
