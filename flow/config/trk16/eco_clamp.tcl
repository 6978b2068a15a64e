# ----------------------------------------------------------------------------
# eco_clamp.tcl : settings of the rate clamp ECO stage, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/eco_clamp.tcl
