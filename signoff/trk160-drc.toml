# ----------------------------------------------------------------------------
# trk160-drc.toml : the kit's extra DRC rules on the trk160 layout
# ----------------------------------------------------------------------------
# The regular sign-off leaves the extra rules out, since they take most of a
# run's time. This configuration runs them once on a final layout:
#   signoff run signoff/trk160-drc.toml --only drc --out build/signoff160-drc-extra

include = "signoff/trk160.limits.toml"
design  = "designs/trk160.json"

[vars]
layout = "trk160"

[files]
synth = "build/$layout/synth/trk_top.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/trk160_func.sdc"]

[decks]
extra_rules = true
