# ----------------------------------------------------------------------------
# place.tcl : placement and repair settings, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/place.tcl
