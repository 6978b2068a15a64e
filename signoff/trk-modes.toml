# ----------------------------------------------------------------------------
# trk-modes.toml : modes of the 140 MHz products (trk, trk-eco, trk16, trk16-eco)
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trk_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trk_shift.sdc"]
