# ----------------------------------------------------------------------------
# trk.toml : sign-off of the trk level
# ----------------------------------------------------------------------------

include = ["signoff/trk.limits.toml", "signoff/trk-common.toml", "signoff/trk-modes.toml", "signoff/trk-power.toml"]
design  = "design.json"

# A layout built in another folder of build/ is judged with -D layout=FOLDER.
[vars]
layout = "trk"

[files]
synth = "build/$layout/synth/trk_top.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"
