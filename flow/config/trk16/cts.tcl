# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, tree and post-tree repair settings, sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative takes the block's settings unchanged
source flow/config/cts.tcl

# ============================================================================
# Repair after the tree
# ============================================================================
# Sign-off read a chain hop between two branches of the larger tree 0.075 ns
# below the routed repair's estimate (+0.001 against +0.076 ns at the fast
# corner), more than the block's worst loss of 0.067 ns, so the derivative's
# hops are padded to 0.10 ns.
set scan_hold_margin   0.10
