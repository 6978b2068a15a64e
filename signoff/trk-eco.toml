# ----------------------------------------------------------------------------
# trk-eco.toml : sign-off of the trk level with the rate clamp
# ----------------------------------------------------------------------------

name    = "trk-eco"
include = ["signoff/trk.limits.toml", "signoff/trk-common.toml", "signoff/trk-modes.toml", "signoff/trk-power.toml"]
design  = "build/eco/src/design.json"

# ============================================================================
# ECO layout: [vars], [files] and [frozen]
# ============================================================================
# The ECO layout and the base layout it was made from are judged in other
# folders of build/ with -D layout=FOLDER and -D base=FOLDER.
[vars]
layout = "trk-eco"
base   = "trk"

[files]
synth = "build/$layout/synth/trk_top.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# The seven new flops join existing clock leaves; no clock cell is added or moved.
[frozen]
start  = "build/$base/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.cfg_clamp*", "u_loop.job_clamp*", "u_loop.rate_clamped*"]
reason = "the late change's seven flops are new sinks on existing leaves of their clock domains"

# The specification's ECO target; resized and removed cells are recorded.
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 300

[[goal]]
figure = "eco_cells_resized"
value  = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value  = "cells_removed"
