#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_image.py : placement picture coloured by unit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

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

UNIT_NAME       = re.compile(r"(u_[a-z]+(\[\d+\])?)[./]")
SYNTHESIS_NAME  = re.compile(r"_\d+_$")
CONNECTION      = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT       = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

# Scan, clock and reset pins and wide nets (enables, selects) join cells of
# different units, so they carry no unit.
UNRELATED_PINS  = {"SCD", "SCE", "CLK", "RESET_B", "SET_B", "GATE"}
MAX_FANOUT      = 32


def unit_of(name):
    match = UNIT_NAME.match(name.replace("\\", ""))
    if not match:
        return None
    unit = match.group(1)
    if unit in UNIT_COLOUR or unit.startswith("u_lane["):
        return unit
    return None


def short_name(name):
    return ".".join(name.replace("\\", "").split(".")[:2])


# ============================================================================
# LEF macros and sites
# ============================================================================
masters = {}
for path in args.lef:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and len(words) == 2 and master is None):
                master = words[1]
                masters[master] = {"class": None, "size": None}
            elif master and words[0] == "CLASS" and masters[master]["class"] is None:
                masters[master]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif master and words[0] == "SIZE" and masters[master]["size"] is None:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["END", master]:
                master = None

# ============================================================================
# DEF components, rows and nets
# ============================================================================
design = None
units_per_micron = None
die = None
rows = db.Box()
components = []
nets = []
section = None
statement = ""
net_text = None
reading_connections = False

with open(args.def_file) as def_file:
    for line in def_file:
        text = line.strip()
        words = text.split()
        if not words:
            continue

        if section == "COMPONENTS":
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            fields = statement.split()
            placement = PLACEMENT.search(statement)
            statement = ""
            if placement is None:
                continue
            components.append((fields[1], fields[2], int(placement.group(2)), int(placement.group(3)),
                               placement.group(4)))
            continue

        # Only the connections before the first '+' are read, never the routing.
        if section == "NETS":
            if words[:2] == ["END", "NETS"]:
                if net_text is not None:
                    nets.append(net_text)
                section = None
                continue
            if words[0] == "-":
                if net_text is not None:
                    nets.append(net_text)
                net_text = text.split("+")[0]
                reading_connections = "+" not in text
            elif reading_connections:
                net_text += " " + text.split("+")[0]
                reading_connections = "+" not in text
            continue

        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            units_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = db.Box(points[0], points[1], points[2], points[3])
        elif words[0] == "ROW":
            x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 else 0
            site = masters.get(words[2], {}).get("size") or (0.0, 0.0)
            width = (count_x - 1) * step_x + round(site[0] * units_per_micron)
            rows += db.Box(x, y, x + width, y + count_y * round(site[1] * units_per_micron))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
        elif words[0] == "NETS":
            section = "NETS"

if design is None or units_per_micron is None or die is None or not components:
    sys.exit(f"unit_image: {args.def_file} has no design, units, die area or placed components")

missing = sorted({master for _, master, _, _, _ in components if master not in masters})
if missing:
    sys.exit(f"unit_image: no LEF macro for {', '.join(missing[:5])}")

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

neighbours = defaultdict(list)
for net in nets:
    cells = [cell for cell, pin in CONNECTION.findall(net) if cell != "PIN" and pin not in UNRELATED_PINS]
    if len(cells) > MAX_FANOUT:
        continue
    for cell in cells:
        neighbours[cell].extend(other for other in cells if other != cell)

unnamed = [name for name, _, _, _, _ in components if SYNTHESIS_NAME.match(name) and name not in unit]
inferred = 0
while True:
    found = {}
    for name in unnamed:
        if name in unit:
            continue
        votes = Counter(unit[other] for other in neighbours[name] if other in unit)
        if votes:
            found[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
    if not found:
        break
    unit.update(found)
    inferred += len(found)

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
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view_index = view.create_layout(True)
layout = view.cellview(view_index).layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell(design)

# Layers later in the list are drawn on top.
layers = {}


def add_layer(key, fill, frame, hollow=False, width=1):
    number = len(layers) + 1
    layers[key] = layout.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{view_index + 1}"
    properties.name = key
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


add_layer("other", OTHER, OTHER)
for name, colour in legend[:-1]:
    add_layer(name, colour, colour)
add_layer("core", CORE_EDGE, CORE_EDGE, hollow=True)
add_layer("die", DIE_EDGE, DIE_EDGE, hollow=True, width=2)
add_layer("macro", 0xFFFFFF, MACRO_EDGE, width=2)
# Text takes the frame colour and marks its origin with a dot in it. A white
# frame and a fixed text colour leave the dot out.
add_layer("text", TEXT, 0xFFFFFF)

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
    width, height = (round(value * scale) for value in masters[master]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if kind.startswith("BLOCK"):
        macros.append((name, box))
        continue
    colour_key = unit.get(name, "other")
    counts[colour_key] += 1
    cells[colour_key].insert(box)

for name, region in cells.items():
    top.shapes(layers[name]).insert(region)

for name, box in macros:
    top.shapes(layers["macro"]).insert(box)
    label = db.Text(short_name(name), db.Trans(box.center() - db.Point()))
    label.halign = db.Text.HAlignCenter
    label.valign = db.Text.VAlignCenter
    top.shapes(layers["text"]).insert(label)

top.shapes(layers["die"]).insert(die)
if not rows.empty():
    top.shapes(layers["core"]).insert(rows)

# ============================================================================
# Legend
# ============================================================================
# Text is drawn at a fixed size in pixels, so the legend is laid out in pixels
# of the finished picture.
margin = round(0.02 * die.width())
legend_width = round(0.19 * die.width())
frame = db.Box(die.left - margin, die.bottom - 3 * margin, die.right + legend_width + margin, die.top + margin)
height = round(args.width * frame.height() / frame.width())
pixel = frame.width() / args.width

left = die.right + 2 * margin
swatch = round(12 * pixel)
y = die.top - round(14 * pixel)
top.shapes(layers["text"]).insert(db.Text(design, db.Trans(db.Vector(left, y))))
for key, name in [(key, key) for key, _ in legend] + [("macro", "SRAM")]:
    y -= round(22 * pixel)
    top.shapes(layers[key]).insert(db.Box(left, y, left + swatch, y + swatch))
    text = db.Text(name, db.Trans(db.Vector(left + swatch + round(10 * pixel), y + swatch // 2)))
    text.valign = db.Text.VAlignCenter
    top.shapes(layers["text"]).insert(text)

note = db.Text("Logic cells named by synthesis take the unit of their nets.",
               db.Trans(db.Vector(die.left, die.bottom - round(1.5 * margin))))
note.valign = db.Text.VAlignCenter
top.shapes(layers["text"]).insert(note)

# ============================================================================
# Picture
# ============================================================================
view.set_config("default-font-size", "2")
view.set_config("text-color", f"#{TEXT:06x}")
view.set_config("text-lazy-rendering", "false")
view.select_cell(top.cell_index(), view_index)
view.max_hier()
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)

for name, _ in legend:
    print(f"{name:<12} {counts[name]:>7} cells")
print(f"{len(macros)} macros, {inferred} cells named by synthesis coloured through their nets")
print(f"{args.out}: {args.width} x {height} pixels in {time.time() - started:.1f} s")
