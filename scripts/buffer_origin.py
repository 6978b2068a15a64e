#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# buffer_origin.py : net buffering by net served and repair
# ----------------------------------------------------------------------------
"""Usage: buffer_origin.py NETLIST STAGE=DEF... --lef LEF... --lib LIB... [--log STAGE=LOG...]
                        [--split PATTERN] [--power TSV] [--csv FILE]

NETLIST is the synthesized netlist. Each STAGE=DEF is a layout stage in flow
order, the last being the layout that is judged. LIB is the slow corner's
Liberty, whose limits the nets are held to."""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNIT_NAME = re.compile(r"(u_[a-z_]+(\[\d+\])?)[./]")

# Layout cells are named by the step that inserted them.
NET_BUFFERING = [
    ("fanout",      r"^fanout\d+$"),
    ("slew",        r"^load_slew\d+$"),
    ("capacitance", r"^max_cap\d+$"),
    ("wire length", r"^(max_length|wire)\d+$"),
    ("rebuffer",    r"^rebuffer\d+$"),
    ("restructure", r"^remap\d+$"),
]
# Layout cells that a buffer tree is traced through, besides net buffering
THROUGH = r"^(hold\d+|input\d+|output\d+|\S+_buffer\d*)$"
CLOCK_TREE = r"^(clkbuf_|clk_core_trunk_|clk_core_tap|hclk_trunk_|hclk_tap)"

# Wire of the kit's estimate (setRC, signal), per um
WIRE_RES_KOHM = 2.07259e-03
WIRE_CAP_PF = 1.73072e-04

MAX_FANOUT = 8
SPANS = [(100, "<100"), (300, "100-300"), (1000, "300-1000"), (math.inf, ">1000")]
CLASSES = ["data", "scan data", "reset", "scan enable", "test mode", "clock gate enable",
           "port", "macro pin", "tie"]
REPAIRS = ["fanout", "beyond fanout", "capacitance", "slew", "sram slew", "wire length", "timing"]


def clean(name):
    return name.replace("\\", "")


# ============================================================================
# LEF, Liberty and DEF
# ============================================================================
def read_lef(paths):
    outputs = defaultdict(set)
    blocks = set()
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and words[1] in ("OUTPUT", "INOUT"):
                outputs[master].add(pin)
            elif master and words[:2] == ["END", master]:
                master = pin = None
    if not outputs:
        sys.exit("ERROR: no output pins read from the LEF files")
    return outputs, blocks


def read_table(text, start):
    block = text[start:text.index("}", start)]
    indexes = [re.search(key + r'\s*\("([^"]*)"', block) for key in ("index_1", "index_2")]
    if None in indexes:
        return None
    index_1, index_2 = ([float(v) for v in found.group(1).split(",")] for found in indexes)
    body = re.search(r"values\s*\((.*?)\)\s*;", block, re.S).group(1)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', body)]
    return index_1, index_2, rows


def read_liberty(paths):
    """Pin capacitance, limits and the worst output transition table of each cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        default_slew = re.search(r"default_max_transition\s*:\s*\"?([\d.]+)", text)
        default_slew = float(default_slew.group(1)) if default_slew else math.inf
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        starts.append((len(text), None))
        for (begin, name), (end, _) in zip(starts, starts[1:]):
            body = text[begin:end]
            cell = {"cap": {}, "max_slew": {}, "max_cap": {}, "slew": None}
            pins = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
            pins.append((len(body), None))
            for (pin_begin, pin), (pin_end, _) in zip(pins, pins[1:]):
                pin_text = body[pin_begin:pin_end]
                found = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", pin_text)
                if found:
                    cell["cap"][pin] = float(found.group(1))
                found = re.search(r"max_transition\s*:\s*\"?([\d.]+)", pin_text)
                cell["max_slew"][pin] = float(found.group(1)) if found else default_slew
                found = re.search(r"max_capacitance\s*:\s*([\d.eE+-]+)", pin_text)
                if found:
                    cell["max_cap"][pin] = float(found.group(1))
                for kind in ("rise_transition", "fall_transition"):
                    for match in re.finditer(kind + r"\s*\(\s*\w+\s*\)\s*\{", pin_text):
                        table = read_table(pin_text, match.end())
                        if table is None:
                            continue
                        if cell["slew"] is None or max(map(max, table[2])) > max(map(max, cell["slew"][2])):
                            cell["slew"] = table
            cells[name] = cell
    if not cells:
        sys.exit("ERROR: no cells read from the Liberty files")
    return cells


def lookup(table, slew, load):
    index_1, index_2, rows = table

    def place(index, value):
        for i in range(len(index) - 1):
            if value <= index[i + 1] or i == len(index) - 2:
                return i, (value - index[i]) / (index[i + 1] - index[i])

    i, u = place(index_1, slew)
    j, v = place(index_2, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def read_components(path):
    cells = {}
    section = False
    statement = ""
    for line in open(path):
        if not section:
            section = line.startswith("COMPONENTS")
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        words = statement.split()
        found = PLACEMENT.search(statement)
        cells[clean(words[1])] = (words[2], int(found.group(2)), int(found.group(3))) if found else (words[2], 0, 0)
        statement = ""
    if not cells:
        sys.exit(f"ERROR: {path} has no COMPONENTS section")
    return cells


def read_layout(path):
    """Units, components, port places and the connections of every net."""
    units = None
    ports = {}
    nets = {}
    section = None
    statement = ""
    net = None
    connections = None
    for line in open(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("PINS", "NETS")):
                section = line.split()[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        if section == "PINS":
            statement += line
            if line.rstrip().endswith(";"):
                found = PLACEMENT.search(statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                if found:
                    ports[clean(statement.split()[1])] = (int(found.group(2)), int(found.group(3)),
                                                          direction.group(1) if direction else "INPUT")
                statement = ""
            continue
        text = line.strip()
        if text.startswith("- "):
            net = clean(text.split()[1])
            connections = []
            nets[net] = connections
            text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
        if connections is None:
            continue
        head = re.split(r"\+|;", text, 1)
        connections.extend((clean(cell), pin) for cell, pin in CONNECTION.findall(head[0]))
        if len(head) > 1:
            connections = None
    if not nets:
        sys.exit(f"ERROR: {path} has no NETS section")
    return units, ports, nets


# ============================================================================
# Repair tables of the logs
# ============================================================================
def read_log(path):
    text = open(path).read()
    found = []
    for pattern, label in [
            (r"GPL-0107\] Timing-driven: repair_design delta area:\s*(\S+) um\^2 \((\S+)\)", "placement repair area"),
            (r"GPL-1013\] Total timing-driven delta area:\s*(\S+) \((\S+)\)", "placement repair total"),
            (r"RSZ-0034\] Found (\d+) slew", "slew violations"),
            (r"RSZ-0036\] Found (\d+) capacitance", "capacitance violations"),
            (r"RSZ-0035\] Found (\d+) fanout", "fanout violations"),
            (r"RSZ-0037\] Found (\d+) long wires", "long wires"),
            (r"RSZ-9970\] Found (\d+) net", "crosstalk nets"),
            (r"RSZ-9972\] Found (\d+) net", "sharper-edge nets"),
            (r"RSZ-9914\] (\d+) nets meet", "narrow-margin nets"),
            (r"RSZ-0038\] Inserted (\d+) buffers in (\d+) nets", "design repair buffers, nets"),
            (r"RSZ-0040\] Inserted (\d+) buffers", "timing repair buffers"),
            (r"RSZ-0059\] Removed (\d+) buffers", "timing repair removed"),
            (r"RSZ-9912\].*added (\d+), moved (\d+), removed (\d+)", "ties added, moved, buffers removed")]:
        for match in re.finditer(pattern, text):
            found.append((label, ", ".join(match.groups())))
    return found


# ============================================================================
# Trees of net buffering
# ============================================================================
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("stages", nargs="+")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--log", nargs="*", default=[])
    parser.add_argument("--split", help="units to read as two parts (regular expression)")
    parser.add_argument("--power", help="power by instance of a sign-off run (instances.tsv)")
    parser.add_argument("--csv")
    args = parser.parse_args()

    synth = {clean(name) for _, name in INSTANCE.findall(open(args.netlist).read())}
    if not synth:
        sys.exit(f"ERROR: no cells read from {args.netlist}")
    stages = []
    for word in args.stages:
        if "=" not in word:
            sys.exit(f"ERROR: stage '{word}' is not STAGE=DEF")
        label, path = word.split("=", 1)
        stages.append((label, path))
    outputs, blocks = read_lef(args.lef)
    library = read_liberty(args.lib)

    power = {}
    if args.power:
        for line in open(args.power):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "instance":
                power[fields[0]] = (float(fields[2]), float(fields[3]))
        if not power:
            sys.exit(f"ERROR: no instances read from {args.power}")

    final_path = stages[-1][1]
    cells = read_components(final_path)
    units, ports, nets = read_layout(final_path)
    first_stage = {}
    for label, path in stages[:-1]:
        for name in read_components(path):
            first_stage.setdefault(name, label)
    for name in cells:
        first_stage.setdefault(name, stages[-1][0])

    def position(cell):
        if cell == "PIN":
            return None
        master, x, y = cells[cell]
        return x / units, y / units

    # Driver and loads of every net
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            if cell == "PIN":
                if pin in ports and ports[pin][2] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if cell not in cells:
                continue
            net_of[(cell, pin)] = net
            if pin in outputs.get(cells[cell][0], ()):
                driver[net] = (cell, pin)
            else:
                loads[net].append((cell, pin))

    def repair_kind(name):
        for label, pattern in NET_BUFFERING:
            if re.search(pattern, name):
                return label
        return None

    def is_buffering(name):
        master = cells[name][0]
        return name not in synth and master.startswith(("sg13g2_buf", "sg13g2_inv")) and repair_kind(name)

    def is_through(name):
        if name == "PIN" or name in synth:
            return False
        master = cells[name][0]
        if re.search(CLOCK_TREE, name) or not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            return False
        return bool(repair_kind(name) or re.search(THROUGH, name))

    # Units: named cells by their name, the rest by their neighbours
    unit = {}
    for name in cells:
        found = UNIT_NAME.match(name)
        if found:
            unit[name] = found.group(1)
    neighbours = defaultdict(list)
    for net, pins in nets.items():
        members = [cell for cell, pin in pins if cell != "PIN" and cell in cells
                   and pin not in {"SCD", "SCE", "CLK", "RESET_B", "SET_B", "GATE"} and not is_through(cell)]
        if len(members) > 32:
            continue
        for cell in members:
            neighbours[cell].extend(other for other in members if other != cell)
    pending = [name for name in cells if name not in unit and not is_through(name)]
    while True:
        found = {}
        for name in pending:
            if name in unit:
                continue
            votes = Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
        if not found:
            break
        unit.update(found)

    def root_of(cell):
        seen = set()
        while is_through(cell) and cell not in seen:
            seen.add(cell)
            net = net_of.get((cell, "A"))
            if net is None or net not in driver:
                return None, None
            cell = driver[net][0]
            if cell != "PIN" and not is_through(cell):
                return driver[net], net
            if cell == "PIN":
                return driver[net], net
        return None, None

    trees = {}
    tree_of = {}
    for name in cells:
        if not is_buffering(name):
            continue
        root, root_net = root_of(name)
        if root is None:
            sys.exit(f"ERROR: the tree of {name} has no driver")
        if root_net in trees:
            tree_of[name] = root_net
            continue
        # Walk the tree down from the root net
        members, leaves, stack = [], [], [root_net]
        wire = 0.0
        while stack:
            net = stack.pop()
            for cell, pin in loads[net]:
                if cell != "PIN" and is_through(cell):
                    members.append(cell)
                    for out in outputs.get(cells[cell][0], ()):
                        if (cell, out) in net_of:
                            stack.append(net_of[(cell, out)])
                else:
                    leaves.append((cell, pin))
        trees[root_net] = {"root": root, "members": members, "leaves": leaves}
        tree_of[name] = root_net

    # ------------------------------------------------------------------------
    # Class, unit, span and the limit that the unbuffered net breaks
    # ------------------------------------------------------------------------
    def point(cell, pin):
        if cell == "PIN":
            x, y, _ = ports.get(pin, (0, 0, None))
            return x / units, y / units
        return position(cell)

    def tree_length(points):
        if len(points) < 2:
            return 0.0
        if len(points) > 400:
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            area = (max(xs) - min(xs)) * (max(ys) - min(ys))
            return 0.7 * math.sqrt(len(points) * area) + (max(xs) - min(xs)) + (max(ys) - min(ys))
        best = [math.inf] * len(points)
        used = [False] * len(points)
        best[0] = 0.0
        total = 0.0
        for _ in points:
            i = min((k for k in range(len(points)) if not used[k]), key=lambda k: best[k])
            used[i] = True
            total += best[i]
            for k in range(len(points)):
                if not used[k]:
                    best[k] = min(best[k], abs(points[i][0] - points[k][0]) + abs(points[i][1] - points[k][1]))
        return total

    for root_net, tree in trees.items():
        root_cell, root_pin = tree["root"]
        leaves = tree["leaves"]
        leaf_pins = Counter(pin for cell, pin in leaves)
        leaf_cells = [cell for cell, pin in leaves if cell != "PIN"]
        root_master = cells[root_cell][0] if root_cell != "PIN" else None
        if root_master and root_master.startswith("sg13g2_tie"):
            kind = "tie"
        elif root_cell == "PIN" and root_pin == "scan_en":
            kind = "scan enable"
        elif root_cell == "PIN" and root_pin == "test_mode":
            kind = "test mode"
        elif leaf_pins["RESET_B"] + leaf_pins["SET_B"] > len(leaves) / 2:
            kind = "reset"
        elif leaf_pins["SCE"] > len(leaves) / 2:
            kind = "scan enable"
        elif leaf_pins["GATE"] > len(leaves) / 2:
            kind = "clock gate enable"
        elif root_cell == "PIN" or any(cell == "PIN" for cell in (c for c, _ in leaves)):
            kind = "port"
        elif root_master in blocks or any(cells[cell][0] in blocks for cell in leaf_cells):
            kind = "macro pin"
        elif leaf_pins["SCD"] == len(leaves):
            kind = "scan data"
        else:
            kind = "data"
        tree["class"] = kind

        home = unit.get(root_cell) if root_cell != "PIN" else "port"
        far = Counter(unit.get(cell, "other") for cell in leaf_cells)
        tree["unit"] = home or (far.most_common(1)[0][0] if far else "other")
        tree["units"] = far

        points = [point(root_cell, root_pin)] + [point(cell, pin) for cell, pin in leaves]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        tree["span"] = (max(xs) - min(xs)) + (max(ys) - min(ys))
        length = tree_length(points)
        tree["length"] = length

        # The unbuffered net against the limits, at the slow corner
        load = length * WIRE_CAP_PF
        slew_limit = math.inf
        sram_pin = False
        for cell, pin in leaves:
            if cell == "PIN":
                load += 0.020
                continue
            entry = library.get(cells[cell][0])
            if entry:
                load += entry["cap"].get(pin, 0.0)
                limit = entry["max_slew"].get(pin, math.inf)
                if limit < slew_limit:
                    slew_limit, sram_pin = limit, cells[cell][0] in blocks
        entry = library.get(root_master) if root_master else library.get("sg13g2_buf_4")
        driver_pin = root_pin if root_cell != "PIN" else "X"
        max_cap = entry["max_cap"].get(driver_pin, math.inf) if entry else math.inf
        slew = lookup(entry["slew"], 0.17, load) if entry and entry["slew"] else 0.0
        wire_slew = math.log(9) * WIRE_RES_KOHM * length * (length * WIRE_CAP_PF / 2 + load - length * WIRE_CAP_PF)
        slew = math.hypot(slew, wire_slew)
        tree["load"] = load
        tree["slew"] = slew
        tree["least"] = max(0, math.ceil((len(leaves) - MAX_FANOUT) / (MAX_FANOUT - 1)))
        if len(leaves) > MAX_FANOUT:
            need = "fanout"
        elif load > max_cap:
            need = "capacitance"
        elif slew > slew_limit:
            need = "sram slew" if sram_pin else "slew"
        else:
            need = "timing"
        tree["need"] = need

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------
    # A tree of N loads needs ceil((N - 8) / 7) buffers for the fanout limit
    # alone; those beyond that count serve slew, load, wire or timing.
    rank = Counter()
    rows = []
    for name, root_net in sorted(tree_of.items(), key=lambda item: item[0]):
        tree = trees[root_net]
        named = repair_kind(name)
        repair = named if named in ("fanout", "slew", "capacitance", "wire length") else tree["need"]
        rank[root_net] += 1
        need = tree["need"]
        if need == "fanout" and rank[root_net] > tree["least"]:
            need = "beyond fanout"
        if repair == "fanout" and rank[root_net] > tree["least"]:
            repair = "beyond fanout"
        span = next(label for limit, label in SPANS if tree["span"] < limit)
        kind = "inverter" if cells[name][0].startswith("sg13g2_inv") else "buffer"
        rows.append({"cell": name, "master": cells[name][0], "kind": kind, "stage": first_stage[name],
                     "named": named, "repair": repair, "need": need, "class": tree["class"], "unit": tree["unit"],
                     "span": span, "net": root_net, "span_um": round(tree["span"], 1),
                     "fanout": len(tree["leaves"]), "load_pf": round(tree["load"], 4),
                     "slew_ns": round(tree["slew"], 3)})

    def table(title, key_rows, key_columns, columns):
        counts = Counter((key_rows(row), key_columns(row)) for row in rows)
        labels = sorted({key_rows(row) for row in rows}, key=lambda label: -sum(
            counts[(label, column)] for column in columns))
        header = [title] + columns + ["total"]
        lines = [header]
        for label in labels:
            values = [counts[(label, column)] for column in columns]
            lines.append([label] + values + [sum(values)])
        totals = [sum(counts[(label, column)] for label in labels) for column in columns]
        lines.append(["total"] + totals + [sum(totals)])
        width = [max(len(str(line[i])) for line in lines) for i in range(len(header))]
        for line in lines:
            print("  ".join(str(v).rjust(width[i]) if i else str(v).ljust(width[i]) for i, v in enumerate(line)))
        print()

    kinds = Counter((row["kind"]) for row in rows)
    print(f"net buffering in {final_path}: {kinds['buffer']} buffers, {kinds['inverter']} inverters "
          f"on {len(set(tree_of.values()))} nets")
    print()
    table("class", lambda r: r["class"], lambda r: r["kind"], ["buffer", "inverter"])
    print("by the repair that named the cell, else by the limit that the net breaks unbuffered")
    table("class", lambda r: r["class"], lambda r: r["repair"], REPAIRS)
    print("by the limit that the net breaks unbuffered, at the slow corner")
    table("class", lambda r: r["class"], lambda r: r["need"], REPAIRS)
    table("unit", lambda r: r["unit"], lambda r: r["class"], [c for c in CLASSES if any(r["class"] == c for r in rows)])
    table("span um", lambda r: r["span"], lambda r: r["repair"], REPAIRS)
    table("stage", lambda r: r["stage"], lambda r: r["repair"], REPAIRS)
    table("name", lambda r: r["named"], lambda r: r["stage"], [label for label, _ in stages])

    if power:
        missing = [row["cell"] for row in rows if row["cell"] not in power]
        if len(missing) > len(rows) // 10:
            sys.exit(f"ERROR: {len(missing)} of {len(rows)} cells have no power in {args.power}")
        total = Counter()
        for row in rows:
            internal, switching = power.get(row["cell"], (0.0, 0.0))
            total[(row["class"], "internal")] += internal * 1e3
            total[(row["class"], "switching")] += switching * 1e3
        print(f"power of the net buffering in mW ({len(missing)} cells without a figure)")
        for kind in CLASSES:
            if total[(kind, "internal")] + total[(kind, "switching")] > 0:
                print(f"  {kind:18s} internal {total[(kind, 'internal')]:7.3f}  switching {total[(kind, 'switching')]:7.3f}")
        print(f"  {'total':18s} internal {sum(v for k, v in total.items() if k[1] == 'internal'):7.3f}  "
              f"switching {sum(v for k, v in total.items() if k[1] == 'switching'):7.3f}")
        print()

    if args.log:
        print("repairs in the logs")
        for word in args.log:
            label, path = word.split("=", 1)
            for name, value in read_log(path):
                print(f"  {label:10s} {name:36s} {value}")
        print()

    # ------------------------------------------------------------------------
    # Units that stand in two parts
    # ------------------------------------------------------------------------
    split_units = sorted({value for value in unit.values() if args.split and re.match(args.split, value)})
    if args.split and not split_units:
        sys.exit(f"ERROR: no unit matches {args.split}")
    for wanted in split_units:
        members = [name for name in cells if unit.get(name) == wanted and cells[name][0] not in blocks]
        if len(members) < 2:
            sys.exit(f"ERROR: unit {wanted} has {len(members)} cells")
        points = {name: position(name) for name in members}
        xs = sorted(points.values())
        centres = [xs[0], xs[-1]]
        for _ in range(20):
            groups = [[], []]
            for name, (x, y) in points.items():
                side = min((0, 1), key=lambda k: (x - centres[k][0]) ** 2 + (y - centres[k][1]) ** 2)
                groups[side].append(name)
            centres = [(sum(points[n][0] for n in g) / len(g), sum(points[n][1] for n in g) / len(g))
                       for g in groups]
        side_of = {name: side for side, group in enumerate(groups) for name in group}
        print(f"{wanted}: part 0 at {centres[0][0]:.0f},{centres[0][1]:.0f} um with {len(groups[0])} cells, "
              f"part 1 at {centres[1][0]:.0f},{centres[1][1]:.0f} um with {len(groups[1])} cells")
        for side, group in enumerate(groups):
            banks = Counter(re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", name.split(".", 2)[-1]))
                            for name in group if "$_" in name)
            print(f"  registers of part {side}: " + ", ".join(f"{bank} {count}" for bank, count in banks.most_common(12)))
        distance = math.hypot(centres[0][0] - centres[1][0], centres[0][1] - centres[1][1])
        crossing = Counter()
        for root_net, tree in trees.items():
            root_cell = tree["root"][0]
            involved = {side_of[cell] for cell, _ in tree["leaves"] if cell in side_of}
            if root_cell in side_of:
                involved.add(side_of[root_cell])
            if len(involved) < 2 or tree["class"] in ("reset", "scan enable", "tie"):
                continue
            label = re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", root_cell.split(".", 2)[-1])) \
                if "$_" in root_cell else tree["class"]
            buffers = sum(1 for member in tree["members"] if is_buffering(member))
            switching = sum(power.get(cell, (0.0, 0.0))[1] for cell in [root_cell] + tree["members"]) * 1e3
            crossing[(label, "nets")] += 1
            crossing[(label, "cells")] += buffers
            crossing[(label, "least")] += min(buffers, tree["least"])
            crossing[(label, "length")] += tree["length"]
            crossing[(label, "switching")] += switching
            crossing[(label, "split")] += switching * min(1.0, distance / max(tree["length"], 1.0))
        labels = sorted({label for label, _ in crossing}, key=lambda label: -crossing[(label, "cells")])
        print(f"  buffered data nets between the parts, {distance:.0f} um apart" +
              (" (switching in mW, and its share on the wire between the parts):" if power else ":"))
        for label in labels + ["total"]:
            value = (lambda key: sum(crossing[(l, key)] for l in labels)) if label == "total" else \
                (lambda key: crossing[(label, key)])
            line = (f"    {label:28s} {value('nets'):5.0f} nets {value('cells'):6.0f} cells "
                    f"({value('least'):5.0f} for fanout) {value('length') / 1000:7.1f} mm")
            if power:
                line += f" switching {value('switching'):6.3f} split {value('split'):6.3f}"
            print(line)
        print()

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
