# ----------------------------------------------------------------------------
# eco_route.tcl : settings of the metal-only ECO route, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/eco_route.tcl
