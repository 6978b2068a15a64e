#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_image.py : placement picture coloured by unit
# ----------------------------------------------------------------------------

import argparse
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

from layout_picture import Picture, cell_box, read_def, read_masters
from unit_rule import CONNECTION, SYNTHESIS_NAME, neighbours_of, unit_of, vote

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
args = parser.parse_args()

started = time.time()

# ============================================================================
# Units and colours
# ============================================================================
# Legend order follows the data flow. Lanes take their colours in turn.
UNIT_ORDER  = ["u_capture", "u_search", "u_lane", "u_loop", "u_meas", "u_regs", "u_ahb"]
UNIT_COLOUR = {"u_capture": 0xD62728, "u_search": 0xFF7F0E, "u_loop": 0x9467BD,
               "u_meas": 0xE377C2, "u_regs": 0x8C564B, "u_ahb": 0xBCBD22}
LANE_COLOUR = [0x1F77B4, 0x17BECF, 0x2CA02C, 0x0B3D91, 0x98DF8A, 0x6BAED6]
OTHER       = 0xD0D0D0
MACRO_EDGE  = 0x303030
CORE_EDGE   = 0x808080
DIE_EDGE    = 0x000000
TEXT        = 0x000000


def short_name(name):
    return ".".join(name.replace("\\", "").split(".")[:2])


# ============================================================================
# LEF and DEF
# ============================================================================
masters = read_masters(args.lef)
try:
    placed = read_def(args.def_file, masters, with_nets=True)
except ValueError as error:
    sys.exit(f"unit_image: {error}")
design, units_per_micron, die, rows = placed.design, placed.units, placed.die, placed.rows
components, nets = placed.components, placed.nets

# ============================================================================
# Units of the cells
# ============================================================================
# Synthesis flattens the hierarchy, so only flops, macros and a few named cells
# keep their unit in the name. A cell named by synthesis (_123_) takes the
# most common unit among its neighbours on small signal nets, repeated until
# nothing changes. Repair and clock buffers stay grey.
unit = {}
for name, master, _, _, _ in components:
    found = unit_of(name)
    if found:
        unit[name] = found

neighbours = neighbours_of(CONNECTION.findall(net) for net in nets)
unnamed = [name for name, _, _, _, _ in components if SYNTHESIS_NAME.match(name) and name not in unit]
inferred = vote(unit, unnamed, neighbours)

lanes = sorted({value for value in unit.values() if value.startswith("u_lane[")},
               key=lambda lane: int(lane[7:-1]))
legend = []
for name in UNIT_ORDER:
    if name == "u_lane":
        for index, lane in enumerate(lanes):
            legend.append((lane, LANE_COLOUR[index % len(LANE_COLOUR)]))
    else:
        legend.append((name, UNIT_COLOUR[name]))
legend.append(("other", OTHER))

# ============================================================================
# Layout
# ============================================================================
picture = Picture(design, units_per_micron, TEXT)

picture.add_layer("other", OTHER, OTHER)
for name, colour in legend[:-1]:
    picture.add_layer(name, colour, colour)
picture.add_layer("core", CORE_EDGE, CORE_EDGE, hollow=True)
picture.add_layer("die", DIE_EDGE, DIE_EDGE, hollow=True, width=2)
picture.add_layer("macro", 0xFFFFFF, MACRO_EDGE, width=2)
# Text takes the frame colour and marks its origin with a dot in it. A white
# frame and a fixed text colour leave the dot out.
picture.add_layer("text", TEXT, 0xFFFFFF)

# ============================================================================
# Cells and macros
# ============================================================================
scale = units_per_micron
counts = Counter()
cells = defaultdict(db.Region)
macros = []
for name, master, x, y, orientation in components:
    kind = masters[master]["class"] or ""
    if kind.startswith("CORE SPACER"):
        continue
    box = cell_box(masters[master]["size"], x, y, orientation, scale)
    if kind.startswith("BLOCK"):
        macros.append((name, box))
        continue
    colour_key = unit.get(name, "other")
    counts[colour_key] += 1
    cells[colour_key].insert(box)

for name, region in cells.items():
    picture.shapes(name).insert(region)

for name, box in macros:
    picture.shapes("macro").insert(box)
    picture.text(short_name(name), box.center().x, box.center().y, halign=db.Text.HAlignCenter)

picture.shapes("die").insert(die)
if not rows.empty():
    picture.shapes("core").insert(rows)

# ============================================================================
# Legend
# ============================================================================
# Text is drawn at a fixed size in pixels, so the legend is laid out in pixels
# of the finished picture.
margin = round(0.02 * die.width())
legend_width = round(0.19 * die.width())
frame = db.Box(die.left - margin, die.bottom - 3 * margin, die.right + legend_width + margin, die.top + margin)
pixel = frame.width() / args.width

entries = [(key, key) for key, _ in legend] + [("macro", "SRAM")]
picture.legend(die.right + 2 * margin, die.top - round(14 * pixel), pixel, design, entries)
picture.text("Logic cells named by synthesis take the unit of their nets.",
             die.left, die.bottom - round(1.5 * margin))

# ============================================================================
# Picture
# ============================================================================
height = picture.save(args.out, args.width, frame)

for name, _ in legend:
    print(f"{name:<12} {counts[name]:>7} cells")
print(f"{len(macros)} macros, {inferred} cells named by synthesis coloured through their nets")
print(f"{args.out}: {args.width} x {height} pixels in {time.time() - started:.1f} s")
