# ----------------------------------------------------------------------------
# scan.tcl : scan settings, read by the floorplan and scan stages, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/scan.tcl
