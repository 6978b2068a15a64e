# ----------------------------------------------------------------------------
# floorplan.tcl : outline of the sixteen-channel derivative
# ----------------------------------------------------------------------------

source flow/config/floorplan.tcl

# ============================================================================
# Outline
# ============================================================================
# Fixed from the sizing run of the four-lane netlist: (1,031,260 scan-twin cell
# area + 16,792 of spare cells and ties + 637,512 macro area) um2 / 0.52 =
# 3,241,469 um2, in a die 1.5 wide to 1 tall with 25 um margins, on the site
# and row grid (386 rows of 4,628 sites). The larger die holds more spare grid
# groups (17,745 um2), which gives 52.03%.
set core_width     2221.44
set core_height    1459.08
