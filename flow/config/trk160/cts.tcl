# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, tree and post-tree repair settings, 160 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the block's settings unchanged
source flow/config/cts.tcl

# ============================================================================
# SRAM clock lead
# ============================================================================
# Each SRAM clock pin skips its leaf buffer, so that the macro's clock arrives
# one buffer ahead of its capture flops (0.10 to 0.20 ns at the slow corner)
set macro_clock_lead 1
