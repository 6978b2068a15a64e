#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_bad.py : placed layout with floorplan faults, for check_floorplan
# ----------------------------------------------------------------------------
"""Copies a placed DEF with three faults that check_floorplan must find: the
first loop-state macro turned R90, tk_epoch moved to the west edge, and one
cell moved into the halo of the first preamble macro."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Loop-state macro turned R90 (DEF orientation W)
text, turned = re.subn(r"(- \S*u_state\\\[0\\\]\S*u_macro \S+ .*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )\S+",
                       r"\1W", text, count=1)

# tk_epoch on the west edge
pin = re.search(r"- tk_epoch \+ NET tk_epoch.*?;", text, re.S).group(0)
moved_pin = re.sub(r"\+ PLACED \( -?\d+ (-?\d+) \) \S+", r"+ PLACED ( 0 \1 ) E", pin)
text = text.replace(pin, moved_pin)

# One cell inside the halo of the first preamble macro
macro = re.search(r"- \S*u_bank\\\[0\\\]\S*u_macro \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
cell = re.search(r"- (\S+) sg13g2_inv_1 .*?\+ PLACED \( -?\d+ -?\d+ \) \S+", text)
moved_cell = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", f"+ PLACED ( {int(macro.group(1)) + 10000} {int(macro.group(2)) - 2000} )",
                    cell.group(0))
text = text.replace(cell.group(0), moved_cell)

if not (turned and moved_pin != pin and moved_cell != cell.group(0)):
    sys.exit("floorplan_bad: a fault could not be planted")
open(target, "w").write(text)
print(f"floorplan_bad: wrote {target}")
