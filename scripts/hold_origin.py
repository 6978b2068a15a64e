#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_origin.py : endpoints that the hold repair cells serve
# ----------------------------------------------------------------------------
"""Usage: hold_origin.py NETLIST [--hops HOPS.csv] [--srams SRAMS.csv] [--margin NS]

NETLIST is the final Verilog netlist. Each cell of the hold repair (named
holdN) is followed forward through buffers and delay cells to the pins that
it serves, and counted by the kind of the endpoint and by its unit. A scan
data pin is a shift-mode path; data, reset and SRAM pins are function-mode
paths.

HOPS.csv is the chain hop table of scan_hold.tcl, read on the layout before
hold repair. With it, the cells at scan data pins are also counted by the
cause of their hop: a hop whose slack at every corner is positive got them
for the margin (NS, 0.10 by default) alone. SRAMS.csv is its table of SRAM
inputs, summed by pin with the hold cells that serve each."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
NAME = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
PASS_MASTERS = re.compile(r"^sg13g2_(buf|dlygate)")


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [name.replace("\\", "") for name in NAME.findall(expression[1:-1])]
    return [expression.replace("\\", "")]


def read(path):
    text = open(path).read()
    module = text.find("module ")
    if module < 0:
        sys.exit(f"ERROR: {path} holds no module")
    instances = {}
    for master, name, body in STATEMENT.findall(text[module:]):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            pins[pin] = bits(expression)
        if not pins:
            sys.exit(f"ERROR: {path}: instance {name} has no readable pins")
        instances[name.replace("\\", "")] = (master, pins)
    if not instances:
        sys.exit(f"ERROR: {path} holds no instances")
    return instances


def endpoint_kind(master, pin):
    if master.startswith("RM_IHPSG13"):
        return f"SRAM {pin}"
    if pin == "SCD":
        return "scan data (shift)"
    if pin == "D":
        return "register data"
    if pin in ("RESET_B", "SET_B"):
        return "register reset"
    if pin == "SCE":
        return "scan enable"
    return "logic input"


def hop_place(row):
    if row["launch_clock"] != row["capture_clock"]:
        return "across clk_core and hclk"
    if row["launch_leaf"] == "scan_in":
        return "scan input port"
    if row["same_leaf"] == "1":
        return "same leaf"
    if row["launch_tree"] == row["capture_tree"]:
        return "leaves of one tree"
    return "across trees"


def hop_cause(row, corners, margin):
    slacks = [float(row[f"{corner}_slack"]) for corner in corners]
    if min(slacks) < 0.0:
        return row["place"]
    return f"margin {margin:.2f} alone" if min(slacks) < margin else "slack over the margin"


def read_hops(path, margin):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        sys.exit(f"ERROR: {error}")
    if not rows:
        sys.exit(f"ERROR: {path} holds no hop")
    corners = [name[:-6] for name in rows[0] if name.endswith("_slack")]
    if not corners:
        sys.exit(f"ERROR: {path} has no slack column")
    hops = {}
    for row in rows:
        if any(row[f"{corner}_slack"] == "" for corner in corners):
            sys.exit(f"ERROR: hop {row['launch']} -> {row['capture']} has no slack")
        row["place"] = hop_place(row)
        row["cause"] = hop_cause(row, corners, margin)
        hops[row["capture"].replace("\\", "")] = row
    return hops, corners


def report_hops(hops, corners, cells_at, key, title):
    print(f"scan hops by {title}:")
    print(f"  {'':26s} {'hops':>6s} {'cells':>6s} {'with cells':>10s}  "
          + "  ".join(f"{corner + ' worst':>10s}" for corner in corners)
          + f"  {'fast skew':>9s} {'slow skew':>9s}")
    groups = defaultdict(list)
    for name, row in hops.items():
        groups[row[key]].append(name)
    total = 0
    for group, names in sorted(groups.items(), key=lambda item: -len(item[1])):
        rows = [hops[name] for name in names]
        cells = sum(cells_at.get(name, 0) for name in names)
        with_cells = sum(1 for name in names if cells_at.get(name, 0))
        total += cells
        worst = [min(float(row[f"{corner}_slack"]) for row in rows) for corner in corners]
        skew = {}
        for corner in ("fast", "slow"):
            values = [float(row[f"{corner}_capture"]) - float(row[f"{corner}_launch"]) for row in rows]
            skew[corner] = max(values)
        print(f"  {group:26s} {len(rows):6d} {cells:6d} {with_cells:10d}  "
              + "  ".join(f"{value:10.3f}" for value in worst)
              + f"  {skew['fast']:9.3f} {skew['slow']:9.3f}")
    print(f"  {'all':26s} {len(hops):6d} {total:6d}")


def report_srams(path, cells_at):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        sys.exit(f"ERROR: {error}")
    if not rows:
        sys.exit(f"ERROR: {path} holds no SRAM input")
    corners = [name[:-6] for name in rows[0] if name.endswith("_slack")]
    for row in rows:
        if not corners or any(row[f"{corner}_{field}"] == "" for corner in corners
                              for field in ("slack", "launch", "capture", "hold")):
            sys.exit(f"ERROR: {path}: SRAM input {row['macro']}/{row['pin']} lacks a timing column")
    print("SRAM inputs by pin (slack before repair in SRAMS.csv):")
    print(f"  {'pin':8s} {'inputs':>6s} {'cells':>6s}"
          + "".join(f"  {corner + ' worst':>10s} {'< 0':>4s} {'clock':>6s} {'check':>6s}" for corner in corners))
    groups = defaultdict(list)
    for row in rows:
        groups[row["pin"].split("[")[0]].append(row)
    for pin, members in sorted(groups.items()):
        cells = sum(cells_at.get((row["macro"].replace("\\", ""), row["pin"]), 0) for row in members)
        line = f"  {pin:8s} {len(members):6d} {cells:6d}"
        for corner in corners:
            slacks = [float(row[f"{corner}_slack"]) for row in members]
            skew = [float(row[f"{corner}_capture"]) - float(row[f"{corner}_launch"]) for row in members]
            check = max(float(row[f"{corner}_hold"]) for row in members)
            line += (f"  {min(slacks):10.3f} {sum(value < 0 for value in slacks):4d}"
                     f" {sum(skew) / len(skew):6.3f} {check:6.3f}")
        print(line)
    print("  (clock: mean macro less launch clock arrival; check: largest macro hold time with")
    print("   uncertainty, less CRPR; ns)")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--hops")
    parser.add_argument("--srams")
    parser.add_argument("--margin", type=float, default=0.10)
    arguments = parser.parse_args()
    instances = read(arguments.netlist)
    hops, corners = read_hops(arguments.hops, arguments.margin) if arguments.hops else ({}, [])

    loads = defaultdict(list)
    outputs = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            base = pin
            for index, net in enumerate(reversed(nets)):
                label = f"{pin}[{index}]" if len(nets) > 1 else pin
                if base in OUTPUT_PINS:
                    outputs[(name, label)] = net
                else:
                    loads[net].append((name, master, base, label))

    hold = [name for name, (master, _) in instances.items() if re.fullmatch(r"hold\d+", name)]
    if not hold:
        sys.exit("ERROR: the netlist holds no hold repair cell")

    by_kind = Counter()
    by_unit = Counter()
    cells_at = Counter()
    sram_cells = Counter()
    for name in hold:
        master, pins = instances[name]
        if not PASS_MASTERS.match(master):
            sys.exit(f"ERROR: hold cell {name} is a {master}")
        queue = [pins["X"][0]]
        seen = set()
        ends = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_master, pin, label in loads.get(net, []):
                if PASS_MASTERS.match(load_master):
                    queue.append(instances[load][1]["X"][0])
                else:
                    unit = load.split(".")[0] if "." in load else "top"
                    ends.add((endpoint_kind(load_master, pin), unit))
                    if pin == "SCD":
                        cells_at[load] += 1
                    if load_master.startswith("RM_IHPSG13"):
                        sram_cells[(load, label)] += 1
            if not loads.get(net) and net not in ("", None):
                ends.add(("output port", "top"))
        if not ends:
            sys.exit(f"ERROR: hold cell {name} reaches no endpoint")
        kinds = sorted({kind for kind, _ in ends})
        units = sorted({unit for _, unit in ends})
        by_kind[" + ".join(kinds)] += 1
        by_unit[" + ".join(units)] += 1

    print(f"hold repair cells {len(hold)}")
    print("by endpoint:")
    for kind, count in by_kind.most_common():
        print(f"  {count:6d}  {kind}")
    print("by unit:")
    for unit, count in by_unit.most_common():
        print(f"  {count:6d}  {unit}")
    if hops:
        missing = [name for name in cells_at if name not in hops]
        if missing:
            sys.exit(f"ERROR: {len(missing)} scan data pins with hold cells are on no hop of the table, {missing[0]} first")
        report_hops(hops, corners, cells_at, "place", "clock leaf and tree")
        report_hops(hops, corners, cells_at, "cause", "cause (slack in HOPS.csv)")
        print("  (skew: latest capture less launch clock arrival with derates, ns; worst: least slack, ns)")
    if arguments.srams:
        report_srams(arguments.srams, sram_cells)


if __name__ == "__main__":
    main()
