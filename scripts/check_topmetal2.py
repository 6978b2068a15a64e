#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_topmetal2.py : fail on any TopMetal2 shape in a GDS
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

TOPMETAL2 = 134

if len(sys.argv) != 2:
    sys.exit("usage: check_topmetal2.py LAYOUT.gds")

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
if top is None:
    sys.exit(f"FAIL {sys.argv[1]}: no top cell")

# every datatype of the layer, in every cell below the top
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        found += 1
        if found <= 10:
            box = shapes.shape().bbox().transformed(shapes.trans())
            print(f"TopMetal2 {info.layer}/{info.datatype} in {shapes.cell().name}: {box.to_s()}")
        shapes.next()

if found:
    print(f"FAIL {top.name}: {found} TopMetal2 shapes")
    sys.exit(1)
print(f"PASS {top.name}: no TopMetal2 shape")
