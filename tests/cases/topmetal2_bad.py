#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# topmetal2_bad.py : writes a layout with one TopMetal2 strap
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trk_top")

# one strap on TopMetal2 over a TopMetal1 strap
topmetal1 = layout.layer(126, 0)
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal1).insert(db.Box(0, 0, 10000, 200000))
top.shapes(topmetal2).insert(db.Box(0, 0, 200000, 10000))

layout.write(sys.argv[1])
