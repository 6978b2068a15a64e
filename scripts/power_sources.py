#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py : IR-drop feed points under the chip's TopMetal2 straps
# ----------------------------------------------------------------------------
"""Prints the [power] sources of the sign-off configuration: one point where
each chip TopMetal2 strap crosses each TopMetal1 strap of its net. The chip's
straps run east to west, VDD and VSS alternate, and each net repeats at PITCH."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, required=True, help="strap pitch of one net, um")
parser.add_argument("--first", type=float, required=True, help="y of the first VDD strap, um")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
stripe = re.compile(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")

print(f"# written by scripts/power_sources.py --pitch {args.pitch:g} --first {args.first:g}")
for offset, net in ((0.0, "VDD"), (args.pitch / 2, "VSS")):
    body = re.search(rf"^\s*- {net} .*?;", special, re.S | re.M).group(0)
    # A strap can be cut into pieces, and a point must lie on one of them.
    pieces = {}
    for x1, y1, x2, y2 in stripe.findall(body):
        if x1 == x2:
            pieces.setdefault(int(x1) / units, []).append((int(y1) / units, int(y2) / units))
    rows = []
    y = args.first + offset
    while y < die[3]:
        if y > die[1]:
            rows.append(round(y, 3))
        y += args.pitch
    points = [f'["TopMetal1", {x:.3f}, {y:.3f}]' for x in sorted(pieces) for y in rows
              if any(low <= y <= high for low, high in pieces[x])]
    print(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        print("    " + ", ".join(points[start:start + 4]) + ",")
    print("]")
