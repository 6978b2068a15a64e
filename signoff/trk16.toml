# ----------------------------------------------------------------------------
# trk16.toml : sign-off of the sixteen-channel derivative (four lanes)
# ----------------------------------------------------------------------------
# The same RTL as trk, elaborated with TRK_LANES = 4 by its design description.

include = ["signoff/trk16.limits.toml", "signoff/trk-common.toml", "signoff/trk-modes.toml", "signoff/trk16-power.toml"]
design  = "designs/trk16.json"

# A layout built in another folder of build/ is judged with -D layout=FOLDER.
[vars]
layout = "trk16"

[files]
synth = "build/$layout/synth/trk_top.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"
