# ----------------------------------------------------------------------------
# trk160.toml : sign-off of the 160 MHz speed grade (three lanes, clk_core at 6.25 ns)
# ----------------------------------------------------------------------------
# The same RTL as trk, with the grade's constraints and a bench at its period;
# the layout keeps the block's outline, pins, stacks and grid, so it takes the
# block's supply sources.

include = ["signoff/trk160.limits.toml", "signoff/trk-common.toml", "signoff/trk160-modes.toml", "signoff/trk-power.toml"]
design  = "designs/trk160.json"

# A layout built in another folder of build/ is judged with -D layout=FOLDER.
[vars]
layout = "trk160"

[files]
synth = "build/$layout/synth/trk_top.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"
