# ----------------------------------------------------------------------------
# scan.tcl : scan settings, read by the floorplan and scan stages, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/scan.tcl
