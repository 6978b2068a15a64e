#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_image.py : picture of the cells an ECO changed
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import time
from collections import defaultdict

import klayout.db as db

from layout_picture import Picture, cell_box, read_def, read_masters

parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True, help="final DEF of the base revision")
parser.add_argument("--eco-def", required=True, help="final DEF of the ECO revision")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
parser.add_argument("--margin", type=float, default=40.0, help="um around the changed cells")
args = parser.parse_args()

started = time.time()

# ============================================================================
# Colours
# ============================================================================
BASE        = 0xD9D9D9
ADDED       = 0xD62728
CHANGED     = 0x1F77B4
REMOVED     = 0xFF7F0E
BLOCKED     = 0xB8A878
WINDOW      = 0x2CA02C
MACRO_EDGE  = 0x303030
TEXT        = 0x000000

BIT_INDEX = re.compile(r"\[\d+\]$")

# ============================================================================
# Both revisions
# ============================================================================
masters = read_masters(args.lef)
try:
    base = read_def(args.base_def, masters)
    eco = read_def(args.eco_def, masters)
except ValueError as error:
    sys.exit(f"eco_image: {error}")
if base.units != eco.units or base.die != eco.die:
    sys.exit("eco_image: the two DEFs differ in units or die area")
units = eco.units


def kind(master):
    return masters[master]["class"] or ""


# Fill is placed again after every ECO, so it is left out of the comparison.
def placed_cells(layout):
    return {name: (master, x, y, orientation) for name, master, x, y, orientation in layout.components
            if not kind(master).startswith(("CORE SPACER", "BLOCK"))}


def box_of(place):
    master, x, y, orientation = place
    return cell_box(masters[master]["size"], x, y, orientation, units)


base_cells = placed_cells(base)
eco_cells = placed_cells(eco)
added = sorted(set(eco_cells) - set(base_cells))
removed = sorted(set(base_cells) - set(eco_cells))
kept = set(eco_cells) & set(base_cells)
resized = sorted(name for name in kept if eco_cells[name][0] != base_cells[name][0])
moved = sorted(name for name in kept if eco_cells[name][1:] != base_cells[name][1:])
changed = sorted(set(resized) | set(moved))
if not added and not changed and not removed:
    sys.exit("eco_image: the two DEFs place the same cells")

# Channel windows: placement blockage of the base that the ECO no longer has
eco_blocked = db.Region()
for box in eco.blockages:
    eco_blocked.insert(box)
windows = db.Region()
window_count = 0
for box in base.blockages:
    opened = db.Region(box) - eco_blocked
    window_count += opened.count()
    windows += opened
windows.merge()

# ============================================================================
# Window
# ============================================================================
bounds = db.Box()
for name in added + changed:
    bounds += box_of(eco_cells[name])
for name in removed:
    bounds += box_of(base_cells[name])
bounds = bounds.enlarged(round(args.margin * units), round(args.margin * units)) & eco.die

# Groups of added cells that get a label: each new register by its RTL name,
# and each instance synthesized into the change (u_loop.u_clamp).
groups = defaultdict(db.Box)
group_sizes = defaultdict(int)
for name in added:
    plain = name.replace("\\", "")
    if "$" in plain:
        label = BIT_INDEX.sub("", plain.split("$")[0])
    elif "." in plain:
        label = plain.rsplit(".", 1)[0]
    else:
        continue
    groups[label] += box_of(eco_cells[name])
    group_sizes[label] += 1

# The largest group and the channel windows are drawn again, magnified, below
# the window: at the window's scale a cell is two or three pixels wide.
detail = db.Box(windows.bbox())
if group_sizes:
    detail += groups[max(group_sizes, key=group_sizes.get)]
detail = detail.enlarged(round(10 * units), round(10 * units)) & eco.die if not detail.empty() else bounds
magnification = bounds.width() / detail.width()

# ============================================================================
# Layers
# ============================================================================
picture = Picture(eco.design, units, TEXT)
picture.add_layer("base", BASE, BASE)
picture.add_layer("blocked", BLOCKED, BLOCKED, pattern=5)
picture.add_layer("macro", 0xFFFFFF, MACRO_EDGE, width=2)
picture.add_layer("removed", REMOVED, REMOVED, hollow=True, width=2)
picture.add_layer("changed", CHANGED, CHANGED, width=2)
picture.add_layer("added", ADDED, ADDED, width=2)
picture.add_layer("window", WINDOW, WINDOW, hollow=True, width=3)
picture.add_layer("frame", MACRO_EDGE, MACRO_EDGE, hollow=True)
# Text takes the frame colour and marks its origin with a dot in it. A white
# frame and a fixed text colour leave the dot out.
picture.add_layer("text", TEXT, 0xFFFFFF)

# ============================================================================
# Cells, macros and blockages
# ============================================================================
shapes = defaultdict(db.Region)
for name, place in eco_cells.items():
    key = "added" if name not in base_cells else "changed" if name in changed else "base"
    shapes[key].insert(box_of(place))
for name in removed:
    shapes["removed"].insert(box_of(base_cells[name]))
for box in eco.blockages:
    shapes["blocked"].insert(box)
shapes["window"] = windows

macros = []
for name, master, x, y, orientation in eco.components:
    if kind(master).startswith("BLOCK"):
        macros.append((".".join(name.replace("\\", "").split(".")[:2]),
                       cell_box(masters[master]["size"], x, y, orientation, units)))


# Labels already placed, as (left, right, y), which later labels keep clear of
taken = []


# draw(AREA, TRANS): every layer inside AREA, moved by TRANS, with a frame
# around it and the macros labelled; returns the macros in view
def draw(area, trans):
    clip = db.Region(area)
    for key, region in shapes.items():
        picture.shapes(key).insert((region & clip).transformed(trans))
    picture.shapes("frame").insert(area.transformed(trans))
    seen = 0
    for label, box in macros:
        if not box.overlaps(area):
            continue
        seen += 1
        visible = (box & area).transformed(trans)
        picture.shapes("macro").insert(visible)
        picture.text(label, visible.center().x, visible.center().y, halign=db.Text.HAlignCenter)
        half = round(5 * pixel) * len(label)
        taken.append((visible.center().x - half, visible.center().x + half, visible.center().y))
    return seen


# scale_bar(LEFT, Y, LENGTH, TRANS, PIXEL, CAPTION): a bar of LENGTH um as
# drawn through TRANS, its length, and a caption after it
def scale_bar(left, y, length, trans, pixel, caption):
    right = left + round(length * units * trans.mag)
    picture.shapes("frame").insert(db.Box(left, y, right, y + round(3 * pixel)))
    picture.text(f"{length:.0f} um", right + round(8 * pixel), y)
    picture.text(caption, right + round(90 * pixel), y)


# ============================================================================
# Frame, legend and labels
# ============================================================================
# The legend takes a fixed 300 pixels to the right of the window.
gap = round(0.02 * bounds.width())
pixel = (bounds.width() + 2 * gap) / (args.width - 300)
whole = db.ICplxTrans()
below = db.ICplxTrans(magnification, 0, False, bounds.left - round(detail.left * magnification),
                      bounds.bottom - 5 * gap - round(detail.top * magnification))
shown = detail.transformed(below)
frame = db.Box(bounds.left - gap, shown.bottom - 3 * gap, bounds.left - gap + round(args.width * pixel), bounds.top + gap)

macros_seen = draw(bounds, whole)
draw(detail, below)
picture.shapes("frame").insert(detail)

# Labels in the detail stand at the group's top corner, clear of the macro
# below. A label that would cover one already placed moves down a line, and
# a leader joins it to its group.
line = round(18 * pixel)


def place_label(label, x, y, anchor):
    width = round(10 * pixel) * len(label)
    while any(x < right and x + width > left and abs(y - other) < line for left, right, other in taken):
        y -= line
    taken.append((x, x + width, y))
    if abs(y - anchor.y) >= line:
        picture.shapes("frame").insert(db.Box(anchor.x, min(y, anchor.y), anchor.x + round(pixel), max(y, anchor.y)))
        picture.shapes("frame").insert(db.Box(anchor.x, y, x, y + round(pixel)))
    picture.text(label, x, y)


for label, box in sorted(groups.items(), key=lambda item: -item[1].center().y):
    if detail.contains(box.center()):
        shown_box = box.transformed(below)
        place_label(label, shown_box.right + round(6 * pixel), shown_box.top - round(8 * pixel),
                    db.Point(shown_box.right, shown_box.top - round(8 * pixel)))
    else:
        place_label(label, box.right + round(6 * pixel), box.center().y, db.Point(box.right, box.center().y))
picture.text("detail", detail.left, detail.top + round(8 * pixel))

entries = [
    ("base", "base cells, unchanged"),
    ("added", f"added: {len(added)}"),
    ("changed", f"moved or resized: {len(changed)}"),
    (None, f"({len(moved)} moved, {len(resized)} resized)"),
    ("removed", f"removed (base place): {len(removed)}"),
    ("blocked", "channel rows blocked"),
    ("window", f"windows opened: {window_count}"),
    ("macro", "SRAM"),
]
picture.legend(bounds.right + 2 * gap, bounds.top - round(14 * pixel), pixel, f"{eco.design}, ECO against base", entries)

scale_bar(bounds.left, bounds.bottom - round(1.5 * gap), 100, whole, pixel,
          f"Window x {bounds.left / units:.0f} to {bounds.right / units:.0f} um, "
          f"y {bounds.bottom / units:.0f} to {bounds.top / units:.0f} um")
scale_bar(shown.left, shown.bottom - round(1.5 * gap), 20, below, pixel,
          f"Detail x {detail.left / units:.0f} to {detail.right / units:.0f} um, "
          f"y {detail.bottom / units:.0f} to {detail.top / units:.0f} um, {magnification:.1f} times")

# ============================================================================
# Picture
# ============================================================================
height = picture.save(args.out, args.width, frame)

print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
print(f"channel windows opened {window_count}, {macros_seen} macros in the window")
for label, box in sorted(groups.items()):
    print(f"group {label:<24} ({box.left / units:.1f} {box.bottom / units:.1f}) to "
          f"({box.right / units:.1f} {box.top / units:.1f}) um")
print(f"{args.out}: {args.width} x {height} pixels in {time.time() - started:.1f} s")
