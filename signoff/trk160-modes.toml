# ----------------------------------------------------------------------------
# trk160-modes.toml : modes of the 160 MHz grade (trk160, trk160-eco)
# ----------------------------------------------------------------------------
# Function mode at 6.25 ns; scan shift runs at 25 MHz as in the block.

[[mode]]
name = "func"
sdc  = ["constraints/trk160_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trk_shift.sdc"]
