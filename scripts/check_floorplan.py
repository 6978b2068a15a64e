#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan settings
# ----------------------------------------------------------------------------
"""Holds a placed DEF to the flow's settings: outline and utilization, macro
orientation and halos, channel density, pin edges, scan chains, the scan enable
tree, the routing layers, the SRAM ties and the spare cells. Prints one line per finding and
exits 1 on any."""

import argparse
import fnmatch
import math
import re
import sys
import tkinter
from collections import Counter

ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
REGISTERS = re.compile(r"sg13g2_s?df")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)")
SPARE_SHARE = 0.03


def tcl_settings(files):
    interp = tkinter.Tcl()
    for name in files:
        interp.eval(f"source {{{name}}}")
    return interp


def tcl_list(interp, text):
    return list(interp.splitlist(text))


def lef_views(files):
    sizes, inputs, outputs = {}, {}, {}
    for name in files:
        text = open(name).read()
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[macro] = (float(width), float(height))
            inputs[macro] = set(re.findall(r"PIN (\S+)\s+DIRECTION INPUT", body))
            outputs[macro] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))
    return sizes, inputs, outputs


def lef_pin_places(files):
    """Centre of each pin's first shape, in the macro's own frame."""
    places = {}
    for name in files:
        text = open(name).read()
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            for pin, shapes in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", shapes)
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    places[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return places


def tie_plan(tcl):
    """The SRAM tie settings; one that cannot be read stops the check."""
    try:
        cells = dict(zip(*[iter(tcl_list(tcl, tcl.eval("set sram_tie_cells")))] * 2))
        if set(cells) != {"low", "high"}:
            raise ValueError(f"sram_tie_cells names {sorted(cells)}, not low and high")
        return {"cells": cells, "loads": int(tcl.eval("set sram_tie_loads")),
                "span": float(tcl.eval("set sram_tie_span")), "reach": float(tcl.eval("set sram_tie_reach"))}
    except (tkinter.TclError, ValueError) as error:
        sys.exit(f"check_floorplan: cannot read the tie settings: {error}")


def netlist_constants(name, masters, tie_cells, pins):
    """The macro inputs that the synthesized netlist NAME holds constant, as
    {(instance, pin): level}, from the nets of its tie cells and from
    literal constants. PINS gives each macro's LEF pins, for bus widths."""
    text = open(name).read()
    token = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-F_]+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")
    levels = {}
    for level, master in tie_cells.items():
        for body in re.findall(rf"^\s*{master}\s+\S+\s*\((.*?)\);\s*$", text, re.S | re.M):
            parts = token.findall(body)
            if len(parts) != 5 or parts[0] != "." or parts[2] != "(" or parts[4] != ")":
                sys.exit(f"check_floorplan: cannot read a {master} of {name}: {body.strip()!r}")
            levels[parts[3]] = level

    def bits(item):
        literal = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", item)
        if not literal:
            return [levels.get(item)]
        width, base, digits = int(literal.group(1)), literal.group(2), literal.group(3).replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return ["high" if value >> index & 1 else "low" for index in reversed(range(width))]

    constant = {}
    pattern = rf"^\s*({'|'.join(map(re.escape, masters))})\s+(\S+)\s*\((.*?)\);\s*$"
    for master, inst, body in re.findall(pattern, text, re.S | re.M):
        parts = token.findall(body)
        while parts:
            if parts[:1] == [","]:
                parts.pop(0)
                continue
            if len(parts) < 4 or parts[0] != "." or parts[2] != "(":
                sys.exit(f"check_floorplan: cannot read the pins of {inst} in {name}")
            port, parts = parts[1], parts[3:]
            items = []
            if parts[0] == "{":
                closing = parts.index("}")
                items, parts = [item for item in parts[1:closing] if item != ","], parts[closing + 1:]
            elif parts[0] != ")":
                items, parts = [parts[0]], parts[1:]
            if parts[:1] != [")"]:
                sys.exit(f"check_floorplan: cannot read pin {port} of {inst} in {name}")
            parts = parts[1:]
            values = [value for item in items for value in bits(item)]
            width = sum(1 for pin in pins.get(master, ()) if re.fullmatch(rf"{port}\[\d+\]", pin))
            names = [f"{port}[{index}]" for index in reversed(range(width))] if width else [port]
            if values and len(values) != len(names):
                sys.exit(f"check_floorplan: pin {port} of {inst} in {name} has {len(values)} bits, not {len(names)}")
            for pin, level in zip(names, values):
                if level:
                    constant[(inst.lstrip("\\"), pin)] = level
    if not constant:
        sys.exit(f"check_floorplan: {name} holds no constant macro input")
    return constant


# ============================================================================
# Spare plan
# ============================================================================
def spare_plan(tcl):
    """The spare settings as Python values. Any value that cannot be read
    stops the check, so that a changed settings file never passes unread."""
    def pairs(name, text):
        items = tcl_list(tcl, text)
        if not items or len(items) % 2:
            raise ValueError(f"{name} is not a list of pairs: {text.strip()!r}")
        return dict(zip(items[::2], items[1::2]))

    def number(name, text, kind=float):
        try:
            return kind(text)
        except ValueError:
            raise ValueError(f"{name} is not a number: {text!r}") from None

    try:
        types = pairs("spare_types", tcl.eval("set spare_types"))

        def cells(name, text):
            counts = {}
            for kind, count in pairs(name, text).items():
                if kind not in types:
                    raise ValueError(f"{name} names the type {kind}, which spare_types lacks")
                counts[kind] = number(f"{name} {kind}", count, int)
            return counts

        clusters = {}
        for group, spec in pairs("spare_clusters", tcl.eval("set spare_clusters")).items():
            spec = pairs(f"spare_clusters {group}", spec)
            missing = {"anchor", "clock", "cells"} - set(spec)
            if missing:
                raise ValueError(f"spare_clusters {group} lacks {sorted(missing)}")
            clusters[group] = {"anchor": tcl_list(tcl, spec["anchor"]), "clock": spec["clock"],
                               "cells": cells(f"spare_clusters {group} cells", spec["cells"])}
        return {
            "types": types,
            "clusters": clusters,
            "channel_cells": cells("spare_channel_cells", tcl.eval("set spare_channel_cells")),
            "channel_macros": tcl_list(tcl, tcl.eval("set spare_channel_macros")),
            "grid_cells": cells("spare_grid_cells", tcl.eval("set spare_grid_cells")),
            "grid_min_groups": number("spare_grid_min_groups", tcl.eval("set spare_grid_min_groups"), int),
            "tie": tcl.eval("set spare_tie"),
            "tie_pin": tcl.eval("set spare_tie_pin"),
            "tie_loads": number("spare_tie_loads", tcl.eval("set spare_tie_loads"), int),
            "reach": number("spare_reach", tcl.eval("set spare_reach")),
            "tree_buffers": tcl_list(tcl, tcl.eval("set tree_buffers")),
            "domain_resets": pairs("spare_domain_resets", tcl.eval("set spare_domain_resets")),
        }
    except (tkinter.TclError, ValueError) as error:
        sys.exit(f"check_floorplan: cannot read the spare settings: {error}")


def spare_report(name):
    """The spare stage's report: each spare cell's type, group and dont_touch."""
    entries = {}
    for number, line in enumerate(open(name), 1):
        line = line.rstrip("\n")
        if not line.strip() or re.match(r"(group|spares) ", line) or re.match(r"spare ties\s+\d+$", line):
            continue
        found = re.match(r"spare (\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(\s*\S+\s+\S+\)\s+dont_touch ([01])$", line)
        if not found:
            sys.exit(f"check_floorplan: {name} line {number} cannot be read: {line!r}")
        inst, kind, group, master, dont_touch = found.groups()
        entries[inst] = {"type": kind, "group": group, "master": master, "dont_touch": dont_touch == "1"}
    if not entries:
        sys.exit(f"check_floorplan: {name} lists no spare cell")
    return entries


def read_def(name):
    text = open(name).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            inst, master, status, x, y, orient = found.groups()
            components[inst] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            inst, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[inst] = (master, None, None, None)

    pins = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[found.group(1)] = {
            "net": found.group(2),
            "xy": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    for entry in (section.group(0).split(";") if section else []):
        found = re.search(r"-\s+(\S+)", entry)
        if found:
            head = entry.split("+ ROUTED")[0]
            nets[found.group(1)] = {
                "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head),
                "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry)),
            }

    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    special_layers = set(re.findall(r"(?:ROUTED|NEW|SHAPE \S+)\s+(\S+)\s+\d+", special.group(0))) if special else set()

    blockages = []
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(0).split(";") if section else []):
        found = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if found:
            blockages.append([float(v) / units for v in found.groups()])

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units, float(step) / units))
    if not rows:
        sys.exit(f"check_floorplan: no rows found in {name}")
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                      if b[1] > a[1]})
    row_height = heights[0]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "blockages": blockages, "rows": rows,
            "core": core, "site": (rows[0][3], row_height)}


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the floorplan stage's report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, whose constant macro inputs are tied")
    parser.add_argument("--spares", help="the spare stage's report; without it the spare cells are not checked")
    parser.add_argument("--final-def", help="the delivered layout, whose placed cells the spare share is taken of; "
                                            "without it the share is only reported")
    parser.add_argument("--stage", choices=("placed", "final"),
                        help="placed (before the clock tree) or final; a routed DEF is taken as final")
    parser.add_argument("--settings", nargs="+", default=["flow/config/floorplan.tcl", "flow/config/scan.tcl",
                                                           "flow/config/spares.tcl", "flow/config/cts.tcl",
                                                           "flow/config/place.tcl"])
    args = parser.parse_args()

    tcl = tcl_settings(args.settings)
    sizes, inputs, outputs = lef_views(args.lef)
    layout = read_def(args.def_file)
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
    stage = args.stage or ("final" if any(entry["layers"] for entry in nets.values()) else "placed")
    faults = []

    # ========================================================================
    # Outline and utilization
    # ========================================================================
    report = dict(line.split(None, 1) for line in open(args.report) if line.strip())
    utilization = float(tcl.eval("set utilization"))
    aspect_ratio = float(tcl.eval("set aspect_ratio"))
    margin = float(tcl.eval("set core_margin"))
    core = layout["core"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = layout["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # The die is 1.5 wide to 1 tall within one site and one row, and the core is
    # the outline fixed at RTL freeze, which the netlist at the floorplan fills to
    # at least the set utilization.
    site_width, row_height = layout["site"]
    tolerance = (site_width + aspect_ratio * row_height) / die_height
    if abs(die_width / die_height - aspect_ratio) > tolerance:
        faults.append(f"outline: die {die_width:.2f} x {die_height:.2f} is {die_width / die_height:.4f} wide "
                      f"to 1 tall, not {aspect_ratio} within {tolerance:.4f}")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    if min(margins) < margin - 1e-3 or max(margins) > margin + row_height:
        faults.append(f"outline: core to die margins {', '.join(f'{m:.2f}' for m in margins)} um, not {margin} um")
    fixed_width = float(tcl.eval("set core_width"))
    fixed_height = float(tcl.eval("set core_height"))
    if abs(core_width - fixed_width) > site_width / 2 or abs(core_height - fixed_height) > row_height / 2:
        faults.append(f"outline: core {core_width:.2f} x {core_height:.2f} um, not the fixed "
                      f"{fixed_width:.2f} x {fixed_height:.2f} um")
    # A product that takes another's place in the SoC floorplan has its die exactly.
    if tcl.eval("info exists die_exact") == "1":
        exact_width, exact_height = (float(value) for value in tcl_list(tcl, tcl.eval("set die_exact")))
        if abs(die_width - exact_width) > 0.005 or abs(die_height - exact_height) > 0.005:
            faults.append(f"outline: die {die_width:.2f} x {die_height:.2f} um, not the block's "
                          f"{exact_width:.2f} x {exact_height:.2f} um")
    # Spare cells and their ties count towards the outline too; they come in
    # after the floorplan, so their area is taken from the layout.
    spare_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for name, c in components.items() if name.startswith("spare_"))
    netlist_area = float(report["cell_area_um2"]) + float(report["macro_area_um2"]) + spare_area
    outline_utilization = netlist_area / (core_width * core_height)
    if outline_utilization < utilization - 1e-4:
        faults.append(f"outline: starting utilization {outline_utilization:.4f}, below the set {utilization}")

    macros = {name: c for name, c in components.items() if sizes.get(c[0], (0, 0))[1] > 20}
    cells = {name: c for name, c in components.items() if name not in macros}
    unplaced = [name for name, c in components.items() if c[1] is None]
    if unplaced:
        faults.append(f"placement: {len(unplaced)} instances unplaced, such as {unplaced[0]}")
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values() if not c[0].startswith("sg13g2_fill"))
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    placed_utilization = (cell_area + macro_area) / (core_width * core_height)

    # ========================================================================
    # Macros: orientation, place in the core, halos
    # ========================================================================
    masters = tcl_list(tcl, tcl.eval("set macro_masters"))
    expected = sum(1 for c in components.values() if c[0] in masters)
    stacked = sum(len(tcl_list(tcl, tcl.eval(f"dict get [dict get $stacks {stack}] members")))
                  for stack in tcl_list(tcl, tcl.eval("dict keys $stacks")))
    if expected != stacked or len(macros) != expected:
        faults.append(f"macros: {len(macros)} in the layout, {expected} of the kit, {stacked} in the stacks")
    halo = float(tcl.eval("set macro_halo"))
    macro_boxes = {}
    for name, component in macros.items():
        orientation = ORIENTATIONS.get(component[3], component[3])
        if orientation not in ("R0", "MX"):
            faults.append(f"macros: {name} is turned {orientation}, not R0 or MX")
        box = box_of(component, sizes)
        macro_boxes[name] = box
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            faults.append(f"macros: {name} lies outside the core")
    intruders = {}
    for name, component in cells.items():
        if component[1] is None or component[0] not in sizes:
            continue
        box = box_of(component, sizes)
        for macro, macro_box in macro_boxes.items():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlap(box, grown) > 1e-6:
                intruders.setdefault(macro, []).append(name)
    for macro, names in sorted(intruders.items()):
        faults.append(f"halos: {len(names)} cells lie within {halo} um of {macro}, such as {names[0]}")

    # ========================================================================
    # Channels: density and the free strip of the loop-state channels
    # ========================================================================
    density = float(tcl.eval("set channel_density")) / 100.0
    eco_macros = tcl_list(tcl, tcl.eval("set eco_macros"))
    eco_share = float(tcl.eval("set eco_free_share"))
    boxes = sorted(macro_boxes.items(), key=lambda item: (item[1][0], item[1][1]))
    for (low_name, low), (high_name, high) in zip(boxes, boxes[1:]):
        if abs(low[0] - high[0]) > 0.01 or high[1] - low[3] < 2 * halo + 1:
            continue
        channel = (low[0], low[3] + halo, low[2], high[1] - halo)
        area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        used = sum(overlap(box_of(c, sizes), channel) for c in cells.values() if c[1] is not None and c[0] in sizes)
        if used > density * area + 1e-6:
            faults.append(f"channels: {used / area:.0%} of the channel between {low_name} and {high_name} is used, over {density:.0%}")
        if any(macro in low_name + high_name for macro in eco_macros):
            free = sum(overlap(b, channel) for b in layout["blockages"])
            reserved = [b for b in layout["blockages"] if overlap(b, channel) > 0
                        and abs(b[1] + b[3] - channel[1] - channel[3]) < 0.5 * (channel[3] - channel[1])]
            empty = area - used
            if empty < eco_share * area or not reserved or free < eco_share * area:
                faults.append(f"channels: the channel between {low_name} and {high_name} keeps under {eco_share:.0%} free")

    # ========================================================================
    # Pins by edge, and layers
    # ========================================================================
    die = layout["die"]
    for group in tcl_list(tcl, tcl.eval("dict keys $pin_groups")):
        edge = tcl.eval(f"dict get [dict get $pin_groups {group}] edge")
        patterns = tcl_list(tcl, tcl.eval(f"dict get [dict get $pin_groups {group}] ports"))
        ports = [p for p in pins if any(fnmatch.fnmatchcase(p, pattern.replace("[", "[[]")) for pattern in patterns)]
        if not ports:
            faults.append(f"pins: group {group} matches no port")
        for port in ports:
            x, y = pins[port]["xy"]
            on = {"left": abs(x - die[0]) < 1, "right": abs(x - die[2]) < 1,
                  "bottom": abs(y - die[1]) < 1, "top": abs(y - die[3]) < 1}[edge]
            if not on:
                faults.append(f"pins: {port} is not on the {edge} edge")

    top_layer = tcl.eval("set signal_layers").split("-")[1]
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    if layers.index(top_layer) > layers.index("Metal5"):
        faults.append(f"routing: signals are allowed up to {top_layer}")
    for port, pin in pins.items():
        allowed = ("TopMetal1",) if pin["use"] in ("POWER", "GROUND") else layers[:layers.index(top_layer) + 1]
        if any(layer not in allowed for layer in pin["layers"]):
            faults.append(f"routing: pin {port} on {pin['layers']}")
    if "TopMetal2" in layout["special_layers"]:
        faults.append("routing: the power grid uses TopMetal2")
    for net, entry in nets.items():
        high = [layer for layer in entry["layers"] if layer in layers and layers.index(layer) > layers.index(top_layer)]
        if high:
            faults.append(f"routing: net {net} is routed on {high}")

    # ========================================================================
    # Scan chains and the scan enable tree
    # ========================================================================
    driver = {}
    loads = {}
    port_of = {pin["net"]: port for port, pin in pins.items()}
    for net, entry in nets.items():
        for inst, pin in entry["pins"]:
            if inst == "PIN":
                continue
            master = components.get(inst, ("",))[0]
            if re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ()) or pin in outputs.get(master, ()):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    pin_net = {}
    for net, entry in nets.items():
        for inst, pin in entry["pins"]:
            pin_net[(inst, pin)] = net

    def clock_of(net):
        for _ in range(64):
            if net in port_of:
                return port_of[net]
            inst, _pin = driver.get(net, (None, None))
            if inst is None:
                return None
            master = components[inst][0]
            net = pin_net.get((inst, "CLK") if "gcp" in master else (inst, "A"))
        return None

    def source_flop(net):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst is None:
                return None
            master = components[inst][0]
            if BUFFERS.match(master) or INVERTERS.match(master):
                net = pin_net.get((inst, "A"))
                continue
            return inst if master in SCAN_FLOPS or master.startswith("sg13g2_dfrbp") else None
        return None

    chains = {}
    for clock, indexes in zip(*[iter(tcl_list(tcl, tcl.eval("set scan_chains")))] * 2):
        for index in tcl_list(tcl, indexes):
            chains[int(index)] = clock
    scan_flops = {name for name, c in cells.items() if c[0] in SCAN_FLOPS}
    visited = set()
    lengths = {}
    for index, clock in sorted(chains.items()):
        net = pins.get(f"scan_in[{index}]", {}).get("net")
        members = []
        for _ in range(len(scan_flops) + 2):
            targets = []
            frontier = [net]
            while frontier:
                here = frontier.pop()
                for inst, pin in loads.get(here, []):
                    master = components[inst][0]
                    if master in SCAN_FLOPS and pin == "SCD":
                        targets.append(inst)
                    elif (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                        frontier.append(pin_net.get((inst, "X" if BUFFERS.match(master) else "Y")))
            if len(targets) != 1:
                break
            flop = targets[0]
            members.append(flop)
            net = pin_net.get((flop, "Q"))
        ends = set()
        frontier = [(net, 0)]
        while frontier:
            here, parity = frontier.pop()
            if port_of.get(here, "").startswith("scan_out"):
                ends.add((port_of[here], parity))
            for inst, pin in loads.get(here, []):
                master = components[inst][0]
                if BUFFERS.match(master) and pin == "A":
                    frontier.append((pin_net.get((inst, "X")), parity))
                elif INVERTERS.match(master) and pin == "A":
                    frontier.append((pin_net.get((inst, "Y")), 1 - parity))
        if ends != {(f"scan_out[{index}]", 0)}:
            faults.append(f"scan: chain {index} does not run from scan_in[{index}] to scan_out[{index}] "
                          f"({len(members)} flops traced, ends {sorted(ends)})")
        domains = {clock_of(pin_net.get((flop, "CLK"))) for flop in members}
        if domains != {clock}:
            faults.append(f"scan: chain {index} holds flops of {sorted(d or 'no clock' for d in domains)}, not {clock} alone")
        if members:
            last = members[-1]
            source = source_flop(pin_net.get((last, "D")))
            if source and clock_of(pin_net.get((source, "CLK"))) not in (None, clock):
                faults.append(f"scan: chain {index} ends on {last}, the first stage of a synchronizer")
        visited.update(members)
        lengths[index] = (clock, len(members))
    if len(chains) != 8:
        faults.append(f"scan: {len(chains)} chains set, not 8")
    missing = scan_flops - visited
    if missing:
        faults.append(f"scan: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    balance = float(tcl.eval("set scan_balance"))
    for clock in set(chains.values()):
        counts = [n for c, n in lengths.values() if c == clock]
        if len(counts) > 1 and (max(counts) - min(counts)) > balance * max(counts):
            faults.append(f"scan: {clock} chains hold {min(counts)} to {max(counts)} flops, beyond {balance:.0%}")

    enable = pins.get(tcl.eval("set scan_enable_port"), {}).get("net")
    fanout_limit = 8
    reached = 0
    enabled = set()
    frontier = [enable]
    while frontier:
        here = frontier.pop()
        fanout = loads.get(here, [])
        if len(fanout) > fanout_limit:
            faults.append(f"scan: scan enable net {here} drives {len(fanout)} pins, over {fanout_limit}")
        for inst, pin in fanout:
            master = components[inst][0]
            if pin == "SCE":
                reached += 1
                enabled.add(inst)
            elif (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                frontier.append(pin_net.get((inst, "X" if BUFFERS.match(master) else "Y")))
    scan_enables = sum(1 for c in cells.values() if c[0] in SCAN_FLOPS)
    if reached < scan_enables:
        faults.append(f"scan: the scan enable tree reaches {reached} of {scan_enables} scan flops")

    # ========================================================================
    # SRAM ties
    # ========================================================================
    tie = tie_plan(tcl)
    pin_places = lef_pin_places(args.lef)
    tie_levels = {master: level for level, master in tie["cells"].items()}
    tie_findings = {}

    def tie_note(what, example):
        tie_findings.setdefault(what, []).append(example)

    def bare(name):
        return name.replace("\\", "")

    def pin_place(inst, pin):
        master, x, y, orient = components[inst]
        width, height = sizes[master]
        px, py = pin_places[(master, pin)]
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("FS", "S"):
            py = height - py
        return (x + px, y + py)

    def tie_root(net):
        flips = 0
        for _ in range(64):
            inst, _pin = driver.get(net, (None, None))
            if inst is None:
                return None, None
            master = components[inst][0]
            if master in tie_levels:
                level = tie_levels[master]
                return inst, level if flips % 2 == 0 else {"low": "high", "high": "low"}[level]
            if not (BUFFERS.match(master) or INVERTERS.match(master)):
                return None, None
            flips += bool(INVERTERS.match(master))
            net = pin_net.get((inst, "A"))
        return None, None

    # Constant pins, as the synthesized netlist has them: every one straight
    # on a tie of its level, and no other macro input open or tied
    held = netlist_constants(args.netlist, sorted({component[0] for component in macros.values()}), tie["cells"],
                             {master: inputs[master] | outputs[master] for master in inputs})
    constant = {}
    for macro in sorted(macros):
        master = components[macro][0]
        for pin in sorted(inputs.get(master, ())):
            net = pin_net.get((macro, pin))
            wanted = held.get((bare(macro), pin))
            root, level = tie_root(net) if net else (None, None)
            if wanted is None:
                if net is None:
                    tie_note("macro inputs open", f"{bare(macro)} {pin}")
                elif root is not None:
                    tie_note("macro inputs on a tie that the netlist drives from logic", f"{bare(macro)} {pin} ({bare(root)})")
                continue
            constant.setdefault((macro, wanted), []).append(pin_place(macro, pin)[0])
            if net is None:
                tie_note("constant SRAM pins open", f"{bare(macro)} {pin}")
            elif root is None:
                tie_note("constant SRAM pins on no tie", f"{bare(macro)} {pin} ({net})")
            elif level != wanted:
                tie_note("constant SRAM pins on a tie of the other level", f"{bare(macro)} {pin} ({bare(root)}, not {wanted})")
            elif driver[net][0] != root:
                tie_note("constant SRAM pins fed through buffers or inverters", f"{bare(macro)} {pin}")
    missing = sorted(f"{inst} {pin}" for inst, pin in held if inst not in {bare(macro) for macro in macros})
    if missing:
        tie_note("constant pins of the netlist on macros that the layout lacks", missing[0])

    # Each tie on one macro and one edge, within its pins, span and reach
    tie_counts = Counter()
    most = widest = farthest = 0.0
    for name, component in sorted(cells.items()):
        level = tie_levels.get(component[0])
        if level is None or name.startswith("spare_"):
            continue
        net = next((pin_net[(name, pin)] for pin in outputs.get(component[0], ()) if (name, pin) in pin_net), None)
        fanout = loads.get(net, [])
        on_macros = sorted({inst for inst, _pin in fanout if inst in macros})
        if not on_macros:
            continue
        if len(on_macros) > 1:
            tie_note("ties on pins of two macros", f"{bare(name)} ({', '.join(bare(macro) for macro in on_macros)})")
            continue
        macro = on_macros[0]
        strangers = [inst for inst, _pin in fanout if inst != macro]
        if strangers:
            tie_note("SRAM ties that also drive other cells", f"{bare(name)} ({bare(strangers[0])})")
        tie_counts[(macro, level)] += 1
        spots = [pin_place(macro, pin) for inst, pin in fanout if inst == macro]
        span = max(x for x, _y in spots) - min(x for x, _y in spots)
        if max(y for _x, y in spots) - min(y for _x, y in spots) > 1.0:
            tie_note("ties on pins of two macro edges", bare(name))
        if len(spots) > tie["loads"]:
            tie_note(f"ties with over {tie['loads']} pins", f"{bare(name)} ({len(spots)})")
        if span > tie["span"]:
            tie_note(f"ties over {tie['span']:g} um of the pin edge", f"{bare(name)} ({span:.1f} um)")
        most, widest = max(most, len(spots)), max(widest, span)
        if component[1] is None:
            continue
        box = box_of(component, sizes)
        macro_box = macro_boxes[macro]
        facing_down = sum(y for _x, y in spots) / len(spots) < (macro_box[1] + macro_box[3]) / 2
        if (box[3] > macro_box[1] + 1e-3) if facing_down else (box[1] < macro_box[3] - 1e-3):
            tie_note("ties not on the logic side of their macro's pin edge", f"{bare(name)} ({bare(macro)})")
        reach = max(abs(x - (box[0] + box[2]) / 2) + abs(y - (box[1] + box[3]) / 2) for x, y in spots)
        farthest = max(farthest, reach)
        if reach > tie["reach"]:
            tie_note(f"ties farther than {tie['reach']:g} um from a pin", f"{bare(name)} ({reach:.1f} um)")

    # Ties per macro and level: no more than the groups of the rule
    for (macro, level), places in sorted(constant.items()):
        groups, start, members = 0, None, 0
        for x in sorted(places):
            if start is None or members >= tie["loads"] or x - start > tie["span"]:
                groups, start, members = groups + 1, x, 0
            members += 1
        if tie_counts[(macro, level)] > groups:
            faults.append(f"ties: {bare(macro)} has {tie_counts[(macro, level)]} {level} ties for {len(places)} pins, "
                          f"over the {groups} groups of at most {tie['loads']} pins in {tie['span']:g} um")
    for what, examples in tie_findings.items():
        faults.append(f"ties: {len(examples)} {what}, such as {examples[0]}")
    tie_figures = (f"sram ties ({stage}): {sum(tie_counts.values())} ties on {sum(len(p) for p in constant.values())} "
                   f"constant pins of {len({macro for macro, _level in constant})} macros; up to {most:.0f} pins "
                   f"(at most {tie['loads']}), {widest:.1f} um of edge (at most {tie['span']:g}) and {farthest:.1f} um "
                   f"to a pin (at most {tie['reach']:g})")

    # ========================================================================
    # Spare cells
    # ========================================================================
    spare_figures = None
    if args.spares:
        plan = spare_plan(tcl)
        reported = spare_report(args.spares)
        findings = {}

        def note(what, example):
            findings.setdefault(what, []).append(example)

        def plain(name):
            return name.replace("\\", "")

        def center(name):
            box = box_of(components[name], sizes)
            return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

        # Names: spare_<group>_<type>_<index>
        kinds = sorted(list(plan["types"]) + ["tie"], key=len, reverse=True)
        spare_name = re.compile(rf"spare_(\w+?)_({'|'.join(map(re.escape, kinds))})_(\d+)$")
        spares = {}
        for name, component in components.items():
            if not name.startswith("spare_"):
                continue
            found = spare_name.match(name)
            if not found:
                note("spare cells with a name outside the plan", name)
                continue
            group, kind, _index = found.groups()
            master = plan["tie"] if kind == "tie" else plan["types"][kind]
            if component[0] != master:
                note("spare cells of another master than their type's", f"{name} ({component[0]})")
            if component[1] is None:
                note("spare cells unplaced", name)
            spares[name] = (group, kind)
        groups = {}
        for name, (group, kind) in spares.items():
            groups.setdefault(group, Counter())[kind] += 1

        # Count by type and group
        def compare(label, group, want):
            have = groups.get(group, Counter())
            if not have:
                faults.append(f"spares: {label} {group} is missing ({sum(want.values())} cells planned)")
                return
            wrong = [f"{kind} {have[kind]} of {want.get(kind, 0)}" for kind in plan["types"]
                     if have[kind] != want.get(kind, 0)]
            if wrong:
                faults.append(f"spares: {label} {group} holds {', '.join(wrong)}")

        for group, spec in plan["clusters"].items():
            compare("cluster", group, spec["cells"])

        channel_pairs = []
        for low_name, low in macro_boxes.items():
            above = [(name, box) for name, box in macro_boxes.items()
                     if name != low_name and abs(box[0] - low[0]) < 0.01 and box[1] >= low[3] - 1e-3]
            if not above:
                continue
            high_name, high = min(above, key=lambda item: item[1][1])
            if high[1] - low[3] < row_height:
                continue
            if any(fnmatch.fnmatchcase(plain(name), pattern)
                   for name in (low_name, high_name) for pattern in plan["channel_macros"]):
                channel_pairs.append((plain(low_name), plain(high_name), (low[0], low[3], low[2], high[1])))
        if not channel_pairs:
            faults.append(f"spares: no loop-state channel lies beside {' '.join(plan['channel_macros'])}")
        channel_groups = sorted(g for g in groups if re.fullmatch(r"channel\d+", g))
        for index in range(len(channel_pairs)):
            compare("channel group", f"channel{index}", plan["channel_cells"])
        if len(channel_groups) > len(channel_pairs):
            faults.append(f"spares: {len(channel_groups)} channel groups in {len(channel_pairs)} loop-state channels")

        grid_groups = sorted(g for g in groups if re.fullmatch(r"grid_\d+_\d+", g))
        for group in grid_groups:
            compare("grid group", group, plan["grid_cells"])
        if len(grid_groups) < plan["grid_min_groups"]:
            faults.append(f"spares: {len(grid_groups)} grid groups, fewer than the planned {plan['grid_min_groups']}")
        for group in sorted(set(groups) - set(plan["clusters"]) - set(channel_groups) - set(grid_groups)):
            faults.append(f"spares: group {group} is not in the plan")

        # Ties
        tie_loads = {}
        for name, (group, kind) in spares.items():
            if kind == "tie":
                net = pin_net.get((name, plan["tie_pin"]))
                if net != f"{name}_net":
                    note("tie cells not driving their own tie net", f"{name} ({net or 'open'})")
                    continue
                tie_loads[net] = (group, loads.get(net, []))
        for net, (group, fanout) in tie_loads.items():
            if len(fanout) > plan["tie_loads"]:
                note(f"tie nets with over {plan['tie_loads']} loads", f"{net} ({len(fanout)})")
            strangers = [inst for inst, _pin in fanout if spares.get(inst, (None,))[0] != group]
            if strangers:
                note("tie nets reaching cells outside their group", f"{net} ({plain(strangers[0])})")
        for name, (group, kind) in spares.items():
            if kind == "tie":
                continue
            master = components[name][0]
            tied = {"D"} if kind == "flop" else inputs.get(master, set())
            for pin in sorted(tied):
                net = pin_net.get((name, pin))
                if net not in tie_loads or tie_loads[net][0] != group:
                    note("spare inputs not on a tie net of their own group", f"{name} {pin} ({net or 'open'})")

            # Outputs open
            if kind != "flop":
                for pin in sorted(outputs.get(master, ())):
                    if (name, pin) in pin_net:
                        note("spare logic outputs connected", f"{name} {pin} ({pin_net[(name, pin)]})")

        # dont_touch from the stage's report
        for name, (group, kind) in sorted(spares.items()):
            entry = reported.get(name)
            if entry is None:
                note("spare and tie cells missing from the spare report, so their dont_touch is unknown", name)
            elif kind == "flop" and entry["dont_touch"]:
                note("spare flops reported dont_touch, which keeps the clock tree builder off them", name)
            elif kind != "flop" and not entry["dont_touch"]:
                note("spare logic or tie cells not reported dont_touch", name)
        for name in sorted(set(reported) - set(spares)):
            note("cells of the spare report missing from the layout", name)

        # Flops: chain, scan enable, clock
        clock_ports = {clock for clock, _indexes in zip(*[iter(tcl_list(tcl, tcl.eval("set scan_chains")))] * 2)}
        scan_in = tcl.eval("set scan_in_port")

        def scan_source(net):
            for _ in range(64):
                if port_of.get(net, "").startswith(f"{scan_in}["):
                    return True
                inst, pin = driver.get(net, (None, None))
                if inst is None:
                    return False
                master = components[inst][0]
                if BUFFERS.match(master) or INVERTERS.match(master):
                    net = pin_net.get((inst, "A"))
                    continue
                return master in SCAN_FLOPS and pin == "Q"
            return False

        def clock_root(net):
            for _ in range(64):
                if net in port_of:
                    return port_of[net]
                inst, _pin = driver.get(net, (None, None))
                if inst is None or not (BUFFERS.match(components[inst][0]) or INVERTERS.match(components[inst][0])):
                    return inst
                net = pin_net.get((inst, "A"))
            return None

        def other_registers(net):
            return [inst for inst, pin in loads.get(net, []) if pin == "CLK" and inst not in spares
                    and REGISTERS.match(components[inst][0])]

        # A grid flop hangs on a free-running tree and takes the synchronized
        # reset of that clock, never a port's reset.
        def reset_source(net):
            for _ in range(64):
                if net in port_of:
                    return "port " + port_of[net]
                inst, _pin = driver.get(net, (None, None))
                if inst is None:
                    return None
                if not (BUFFERS.match(components[inst][0]) or INVERTERS.match(components[inst][0])):
                    return inst
                net = pin_net.get((inst, "A"))
            return None

        def synchronized(inst, sync):
            """INST is the bypass multiplexer behind the synchronizer SYNC's last stage."""
            if REGISTERS.match(components[inst][0]):
                return False
            for (owner, pin), net in pin_net.items():
                if owner != inst or (owner, pin) == driver.get(net):
                    continue
                source = reset_source(net)
                if source and not source.startswith("port ") and plain(source).startswith(f"{sync}.stage2"):
                    return True
            return False

        def grid_flop_rules(name, clock_net):
            root = port_of.get(clock_net) if stage == "placed" else clock_root(clock_net)
            if root not in plan["domain_resets"]:
                note("grid spare flops off a free-running clock tree", f"{name} ({clock_net or 'open'}, under {root or 'no port'})")
                return
            source = reset_source(pin_net.get((name, "RESET_B")))
            sync = plan["domain_resets"][root]
            if source is None or source.startswith("port "):
                note("grid spare flops on a port reset", f"{name} ({source or 'open'})")
            elif not synchronized(source, sync):
                note(f"grid spare flops on another reset than their clock's synchronizer",
                     f"{name} ({plain(source)}, not {sync})")

        cluster_clocks = {}
        for group, spec in plan["clusters"].items():
            like = [name for name, c in cells.items() if c[0] in SCAN_FLOPS and name not in spares
                    and plain(name).startswith(spec["clock"])]
            if not like:
                faults.append(f"spares: no register's name starts with {spec['clock']}, the clock of cluster {group}")
            cluster_clocks[group] = {pin_net.get((name, "CLK")) for name in like}
        for name, (group, kind) in sorted(spares.items()):
            if kind != "flop":
                continue
            if components[name][0] not in SCAN_FLOPS:
                note("spare flops that are not scan flops", name)
                continue
            if not scan_source(pin_net.get((name, "SCD"))) or name not in visited:
                note("spare flops not on a scan chain", name)
            if name not in enabled:
                note("spare flops off the scan enable tree", name)
            net = pin_net.get((name, "CLK"))
            if clock_of(net) not in clock_ports:
                note("spare flops on no clock", f"{name} ({net or 'open'})")
            elif stage == "placed" and group in plan["clusters"]:
                if net not in cluster_clocks[group]:
                    note("cluster flops off the clock net of their register", f"{name} ({net})")
            elif stage == "placed" and not other_registers(net):
                note("spare flops on a clock net of no other register", f"{name} ({net})")
            elif stage == "final":
                source = driver.get(net, (None, None))[0]
                leaf = all(not (BUFFERS.match(components[inst][0]) or INVERTERS.match(components[inst][0]))
                           for inst, _pin in loads.get(net, []))
                if source is None or components[source][0] not in plan["tree_buffers"] or not leaf:
                    note("spare flops off the clock tree's leaves", f"{name} ({net})")
                elif group in plan["clusters"] and \
                        clock_root(net) not in {clock_root(clock) for clock in cluster_clocks[group]}:
                    note("cluster flops under another clock gate than their register", f"{name} ({clock_root(net)})")
                elif not other_registers(net):
                    note("spare flops on a clock leaf of no other register", f"{name} ({net})")
            if group not in plan["clusters"]:
                grid_flop_rules(name, net)

        # Placement: keep-outs, reach of the clusters, channels
        for name in spares:
            if components[name][1] is None:
                continue
            box = box_of(components[name], sizes)
            for macro, macro_box in macro_boxes.items():
                grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
                if overlap(box, grown) > 1e-6:
                    note("spare cells on a macro or its halo", f"{name} ({plain(macro)})")
            if any(overlap(box, blockage) > 1e-6 for blockage in layout["blockages"]):
                note("spare cells on a placement blockage", name)

        farthest = 0.0
        for group, spec in plan["clusters"].items():
            anchors = [name for name, c in cells.items() if c[0] in SCAN_FLOPS and name not in spares
                       and any(plain(name).startswith(prefix) for prefix in spec["anchor"])]
            members = [name for name, (g, _k) in spares.items() if g == group and components[name][1] is not None]
            if not anchors:
                faults.append(f"spares: cluster {group} has no anchor register")
                continue
            if not members:
                continue
            places = [center(name) for name in anchors]
            anchor = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
            reach = {name: math.dist(center(name), anchor) for name in members}
            far = sorted((name for name in members if reach[name] > plan["reach"]), key=reach.get)
            farthest = max(farthest, max(reach.values()))
            if far:
                faults.append(f"spares: {len(far)} of {len(members)} cells of cluster {group} lie over {plan['reach']:g} um "
                              f"from its anchor ({anchor[0]:.1f} {anchor[1]:.1f}), up to {reach[far[-1]]:.1f} um ({far[-1]})")

        def inside(name, box):
            cell = box_of(components[name], sizes)
            return overlap(cell, box) > 0.999 * (cell[2] - cell[0]) * (cell[3] - cell[1])

        used = set()
        for group in channel_groups if channel_pairs else []:
            members = [name for name, (g, _k) in spares.items() if g == group and components[name][1] is not None]
            low, high, box = max(channel_pairs, key=lambda pair: sum(inside(name, pair[2]) for name in members))
            outside = [name for name in members if not inside(name, box)]
            if outside:
                x, y = components[outside[0]][1:3]
                faults.append(f"spares: {len(outside)} cells of channel group {group} lie outside the channel between "
                              f"{low} and {high}, such as {outside[0]} at ({x:.2f} {y:.2f})")
            if low in used:
                faults.append(f"spares: channel group {group} shares the channel above {low} with another group")
            used.add(low)

        # Share of the placed cells of the delivered layout. Before the tree
        # and hold repair the layout lacks some 2,000 to 4,000 of its cells,
        # so the share there is only reported.
        if args.final_def:
            try:
                final = open(args.final_def).read()
                section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", final, re.S | re.M).group(1)
            except (OSError, AttributeError):
                sys.exit(f"check_floorplan: cannot read the components of {args.final_def}")
            masters_final = re.findall(r"^\s*- \S+ (\S+)", section, re.M)
            macro_masters = {c[0] for c in macros.values()}
            placed_cells = sum(1 for master in masters_final
                               if not PHYSICAL.match(master) and master in sizes and master not in macro_masters)
            if len(masters_final) and not placed_cells:
                sys.exit(f"check_floorplan: no placed cell of known size in {args.final_def}")
            basis = "placed cells of the delivered layout"
        else:
            placed_cells = sum(1 for c in cells.values() if not PHYSICAL.match(c[0]))
            basis = f"cells at {stage} (limit not applied before the tree)"
        share = len(spares) / placed_cells if placed_cells else 1.0
        if args.final_def and share > SPARE_SHARE:
            faults.append(f"spares: {len(spares)} spare and tie cells are {share:.2%} of {placed_cells} {basis}, "
                          f"over {SPARE_SHARE:.0%}")

        for what, examples in findings.items():
            faults.append(f"spares: {len(examples)} {what}, such as {examples[0]}")

        by_type = Counter(kind for _group, kind in spares.values())
        spare_figures = (f"spares ({stage}): {', '.join(f'{kind} {by_type[kind]}' for kind in plan['types'] if by_type[kind])}; "
                         f"{len(spares) - by_type['tie']} cells in {sum(1 for g in plan['clusters'] if g in groups)} clusters, "
                         f"{len(channel_groups)} channel and {len(grid_groups)} grid groups (at least "
                         f"{plan['grid_min_groups']}); {by_type['tie']} ties; {len(spares)} of {placed_cells} {basis} "
                         f"({share:.2%}, at most {SPARE_SHARE:.0%}); clusters within {farthest:.1f} um of their anchors "
                         f"(reach {plan['reach']:g} um)")

    # ========================================================================
    # Verdict
    # ========================================================================
    print(f"core {core_width:.1f} x {core_height:.1f} um, utilization {outline_utilization:.1%} at the floorplan, "
          f"{placed_utilization:.1%} placed; {len(macros)} macros; chains {[n for _, n in lengths.values()]}")
    print(tie_figures)
    if spare_figures:
        print(spare_figures)
    for fault in faults:
        print("FAIL", fault)
    print("check_floorplan:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
