#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_bad.py : placed layout with floorplan faults, for check_floorplan
# ----------------------------------------------------------------------------
"""Copies a placed DEF with three faults that check_floorplan must find: the
first loop-state macro turned R90, tk_epoch moved to the west edge, and one
cell moved into the halo of the first preamble macro. With a third argument
it writes an outline fault instead: 'aspect' or 'utilization'."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# A second case: the die 110 um wider to the east, as an outline with routing
# space outside the core; a third: the floorplan report's netlist area 10% low,
# as a core sized for a smaller netlist.
if len(sys.argv) > 3 and sys.argv[3] == "aspect":
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    wider = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(die.group(3)) + 110 * units} {die.group(4)} )"
    open(target, "w").write(text.replace(die.group(0), wider))
    print(f"floorplan_bad: wrote {target} with the die 110 um wider")
    sys.exit(0)
if len(sys.argv) > 3 and sys.argv[3] == "utilization":
    report = open(sys.argv[4]).read()
    area = float(re.search(r"cell_area_um2\s+(\S+)", report).group(1))
    report = re.sub(r"cell_area_um2\s+\S+", f"cell_area_um2     {0.9 * area:.1f}", report)
    open(sys.argv[5], "w").write(report)
    open(target, "w").write(text)
    print(f"floorplan_bad: wrote {sys.argv[5]} with the cell area 10% low")
    sys.exit(0)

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
