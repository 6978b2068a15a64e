#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : power by unit, group and register bank
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict

UNITS = [
    ("Lane 0",            ["u_lane[0]"]),
    ("Lane 1",            ["u_lane[1]"]),
    ("Lane 2",            ["u_lane[2]"]),
    ("Lane 3",            ["u_lane[3]"]),
    ("Window search",     ["u_search"]),
    ("Capture",           ["u_capture"]),
    ("Loop update",       ["u_loop"]),
    ("Measurement",       ["u_meas"]),
    ("Registers and AHB", ["u_regs", "u_ahb"]),
]
MACROS       = "SRAM macros"
SPARES       = "Spare cells"
SHARED_CLOCK = "Clock network (shared)"
TOP          = "Top level and other"
UNIT_ROWS    = [name for name, _ in UNITS] + [MACROS, SPARES, SHARED_CLOCK, TOP]
UNIT_OF      = {block: name for name, blocks in UNITS for block in blocks}

# The reset synchronizers are instantiated in trk_top itself.
TOP_BLOCKS = re.compile(r"^u_rst_\w+$")

GROUPS = ["Clock network", "Clock pins of registers", "Register data", "Combinational", "Macros", "Leakage"]

CLOCK_GATE   = re.compile(r"^sg13g2_s?lgcp_\d+$")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")
SEQUENTIAL   = re.compile(r"^sg13g2_(s?df|s?dl[hl])\w*$")
TIE          = re.compile(r"^sg13g2_tie(lo|hi)$")
STANDARD     = re.compile(r"^sg13g2_\w+$")
MACRO        = re.compile(r"^RM_IHPSG13_\w+$")
BIT          = re.compile(r"^(.*)\[(\d+)\]$")


class InputError(Exception):
    pass


# ============================================================================
# Input tables
# ============================================================================
def read_table(path, header, numeric):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rows = []
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}:1: header is {first}, expected {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                for column in numeric:
                    fields[column] = float(fields[column])
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {line.rstrip()!r}")
            rows.append(fields)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def block_of(name):
    return name.split(".", 1)[0] if "." in name else None


def unit_of(name):
    if name.startswith("spare_"):
        return SPARES
    block = block_of(name)
    if block is None or TOP_BLOCKS.match(block):
        return TOP
    if block not in UNIT_OF:
        raise InputError(f"{name}: hierarchy {block} belongs to no unit")
    return UNIT_OF[block]


def bank_of(name):
    base = name.split("$", 1)[0]
    match = BIT.match(base)
    return (match.group(1), int(match.group(2))) if match else (base, None)


class Design:
    def __init__(self, folder):
        instances = read_table(f"{folder}/instances.tsv",
                               ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                               [2, 3, 4, 5])
        registers = read_table(f"{folder}/registers.tsv",
                               ["instance", "cell", "clock_pin", "internal_w", "switching_w", "leakage_w",
                                "total_w"], [3, 4, 5, 6])
        pins = read_table(f"{folder}/pins.tsv",
                          ["instance", "pin", "direction", "clock", "net", "density", "duty"], [5, 6])

        # Dynamic power is taken as total less leakage, so the parts add up to
        # the total exactly. The timer sums in single precision.
        self.cell = {}
        self.dynamic = {}
        self.leakage = {}
        for name, cell, internal, switching, leakage, total in instances:
            if name in self.cell:
                raise InputError(f"instances.tsv: {name} appears twice")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-11:
                raise InputError(f"instances.tsv: the parts of {name} do not add up to its total")
            self.cell[name] = cell
            self.dynamic[name] = total - leakage
            self.leakage[name] = leakage

        self.clock_pin = {}
        self.clock_part = {}
        for name, cell, clock_pin, internal, switching, leakage, total in registers:
            if self.cell.get(name) != cell:
                raise InputError(f"registers.tsv: {name} ({cell}) is not in instances.tsv")
            if abs(leakage - self.leakage[name]) > 1e-6 * self.leakage[name] + 1e-15:
                raise InputError(f"registers.tsv: leakage of {name} changed with its data pins cleared")
            self.clock_pin[name] = clock_pin
            self.clock_part[name] = total - leakage

        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.pin = {}
        for name, pin, direction, clock, net, density, duty in pins:
            if name != "port" and name not in self.cell:
                raise InputError(f"pins.tsv: {name} is not in instances.tsv")
            if direction not in ("input", "output") or clock not in ("0", "1"):
                raise InputError(f"pins.tsv: {name}/{pin} has direction {direction} and clock {clock}")
            self.pin[(name, pin)] = (net, density, duty, clock == "1")
            if (direction == "output") != (name == "port"):
                if net in self.driver:
                    raise InputError(f"pins.tsv: net {net} has two drivers")
                self.driver[net] = (name, pin)
                self.outputs[name].append(net)
            else:
                self.loads[net].append((name, pin))
                self.inputs[name].append(net)

        self.kind = {}
        for name, cell in self.cell.items():
            if MACRO.match(cell):
                self.kind[name] = "macro"
            elif CLOCK_GATE.match(cell):
                self.kind[name] = "gate"
            elif SEQUENTIAL.match(cell):
                self.kind[name] = "register"
            elif STANDARD.match(cell):
                self.kind[name] = "logic"
            else:
                raise InputError(f"{name}: cell {cell} falls in no class")
            if (self.kind[name] in ("gate", "register")) != (name in self.clock_part):
                raise InputError(f"{name}: {cell} and its entry in registers.tsv disagree")

    def density(self, name, pin):
        return self.pin[(name, pin)][1]


# ============================================================================
# Clock trees, traced up from every clock pin
# ============================================================================
class ClockTrees:
    def __init__(self, design):
        self.design = design
        self.parent = {}
        self.root = {}
        self.sinks = []
        self.tied = []
        for (name, pin), (net, _, _, clock) in design.pin.items():
            if name == "port" or not clock:
                continue
            kind = design.kind[name]
            if kind == "gate":
                self.trace(net, name)
                continue
            if kind not in ("register", "macro"):
                raise InputError(f"{name}/{pin} is a clock pin of a {kind} cell")
            source = design.driver.get(net, ("port", ""))[0]
            if source != "port" and TIE.match(design.cell[source]):
                self.tied.append((name, pin))
                continue
            self.trace(net, (name, pin))
            self.sinks.append((name, pin))

        self.below = defaultdict(list)
        for sink in self.sinks:
            node = self.parent[sink]
            while node is not None:
                self.below[node].append(sink)
                node = self.parent[node]
        self.cells = [name for name, kind in design.kind.items() if kind in ("clock buffer", "gate")]
        for name in self.cells:
            if not self.below[name]:
                raise InputError(f"clock cell {name} reaches no clock pin")

    def trace(self, net, child):
        design = self.design
        while True:
            if net not in design.driver:
                raise InputError(f"clock net {net} has no driver")
            source, source_pin = design.driver[net]
            if source == "port":
                self.parent[child] = None
                self.root[child] = source_pin
                return
            self.parent[child] = source
            if source in self.parent:
                return
            cell = design.cell[source]
            if design.kind[source] == "gate":
                net = design.pin[(source, design.clock_pin[source])][0]
            elif CLOCK_BUFFER.match(cell) and len(design.inputs[source]) == 1:
                design.kind[source] = "clock buffer"
                net = design.inputs[source][0]
            else:
                raise InputError(f"clock net {net} is driven by {source} ({cell}), which is no buffer or gate")
            child = source

    def origin(self, node):
        """Clock port and nearest clock gate above a node."""
        gate = None
        while self.parent[node] is not None:
            node = self.parent[node]
            if gate is None and self.design.kind[node] == "gate":
                gate = node
        return self.root[node], gate

    def share(self):
        """Each clock cell's power shared evenly by the clock pins below it."""
        shares = defaultdict(float)
        for name in self.cells:
            for sink in self.below[name]:
                shares[sink[0]] += self.design.dynamic[name] / len(self.below[name])
        return shares


# ============================================================================
# Units
# ============================================================================
def assign_units(design, trees):
    """Logic at the top level goes to the one unit whose registers, SRAMs or
    logic it feeds, clock cells to the one unit whose clock pins they drive."""
    reach = {}

    def units_reached(net):
        if net in reach:
            if reach[net] is None:
                raise InputError(f"net {net} lies on a combinational loop")
            return reach[net]
        reach[net] = None
        found = set()
        for name, _ in design.loads.get(net, []):
            if name == "port":
                found.add(TOP)
            elif design.kind[name] != "logic" or block_of(name) is not None:
                found.add(unit_of(name))
            else:
                for next_net in design.outputs[name]:
                    found |= units_reached(next_net)
        reach[net] = found
        return found

    unit = {}
    for name, kind in design.kind.items():
        if kind == "macro":
            unit[name] = MACROS
        elif kind in ("clock buffer", "gate"):
            # Spare flops hang on the gates of the registers that they copy.
            served = {unit_of(sink[0]) for sink in trees.below[name]}
            served = served - {SPARES} or served
            unit[name] = served.pop() if len(served) == 1 else SHARED_CLOCK
            if kind == "gate" and unit[name] != unit_of(name):
                raise InputError(f"clock gate {name} drives registers of another unit")
        elif kind == "logic" and block_of(name) is None:
            served = set()
            for net in design.outputs[name]:
                served |= units_reached(net)
            unit[name] = served.pop() if len(served) == 1 else TOP
        else:
            unit[name] = unit_of(name)
    return unit


# ============================================================================
# Tables
# ============================================================================
def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f} %"


def rst_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)]
        return ("   " + " ".join(cells)).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows]
                     + [rule, ""])


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output of power_breakdown.tcl")
    parser.add_argument("--report", help="sign-off report.json, for the sum check")
    parser.add_argument("--field", nargs=4, action="append", default=[], metavar=("LABEL", "BANK", "LOW", "HIGH"),
                        help="bits LOW to HIGH of every register bank that matches the regular expression BANK")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--out")
    args = parser.parse_args()

    design = Design(args.folder)
    trees = ClockTrees(design)
    unit = assign_units(design, trees)
    kind = design.kind
    flops = [name for name in kind if kind[name] == "register"]

    # Power by unit and group
    table = defaultdict(lambda: defaultdict(float))
    for name in kind:
        dynamic = design.dynamic[name]
        if kind[name] in ("clock buffer", "gate"):
            group = "Clock network"
        elif kind[name] == "register":
            table[unit[name]]["Clock pins of registers"] += design.clock_part[name]
            dynamic -= design.clock_part[name]
            group = "Register data"
        elif kind[name] == "macro":
            group = "Macros"
        else:
            group = "Combinational"
        table[unit[name]][group] += dynamic
        table[unit[name]]["Leakage"] += design.leakage[name]

    total = sum(design.dynamic.values()) + sum(design.leakage.values())
    group_total = {group: sum(table[row][group] for row in UNIT_ROWS) for group in GROUPS}
    unit_total = {row: sum(table[row][group] for group in GROUPS) for row in UNIT_ROWS}
    unit_sum = sum(unit_total.values())
    group_sum = sum(group_total.values())
    flops_in = defaultdict(int)
    for name in flops:
        flops_in[unit[name]] += 1

    out = ["Power by unit is given below, in mW. Clock network buffers go to a unit when every clock pin "
           "that they drive is in it, logic at the top level when every register, SRAM or logic cell that "
           "it feeds is in it.\n"]
    header = ["Unit", "Flops", "Clock network", "Clock pins", "Register data", "Combinational", "Macros",
              "Leakage", "Total", "Share"]
    rows = [[row, flops_in[row] or "-"] + [mw(table[row][group]) for group in GROUPS]
            + [mw(unit_total[row]), percent(unit_total[row], total)] for row in UNIT_ROWS
            if flops_in[row] or unit_total[row] or not row.startswith("Lane ")]
    rows.append(["Total", len(flops)] + [mw(group_total[group]) for group in GROUPS]
                + [mw(unit_sum), percent(unit_sum, total)])
    out.append(rst_table("Power by unit (mW)", header, rows))

    out.append("Power by group is given below.\n")
    rows = [[group, mw(group_total[group]), percent(group_total[group], total)] for group in GROUPS]
    rows.append(["Total", mw(group_sum), percent(group_sum, total)])
    out.append(rst_table("Power by group", ["Group", "mW", "Share"], rows))

    # Clock pins by gate
    counts = defaultdict(lambda: defaultdict(int))
    for node in trees.sinks + [name for name in kind if kind[name] == "gate"]:
        name = node[0] if isinstance(node, tuple) else node
        counts[trees.origin(node)][{"register": "flops", "macro": "macros", "gate": "gates"}[kind[name]]] += 1
    rows = []
    for port, gate in sorted(counts, key=lambda key: (key[0], key[1] or "")):
        if gate:
            clock_in = design.density(gate, design.clock_pin[gate])
            if (gate, "GCLK") not in design.pin or clock_in == 0:
                raise InputError(f"clock gate {gate} has no gated clock activity")
            open_share = percent(design.density(gate, "GCLK"), clock_in)
        else:
            open_share = "100.0 %"
        found = counts[(port, gate)]
        rows.append([port, gate or "ungated", found["flops"], found["gates"], found["macros"],
                     sum(found.values()), open_share])
    for port in sorted({key[0] for key in counts}):
        found = [sum(counts[key][what] for key in counts if key[0] == port) for what in ("flops", "gates", "macros")]
        rows.append([port, "all", *found, sum(found), ""])
    out.append("Clock pins are counted below by clock and by the clock gate above them. Open is the gated "
               "clock's transition density against that of its clock. "
               f"The {len(trees.tied)} tied clock pins of the SRAMs' self-test ports are left out.\n")
    out.append(rst_table("Clock pins by gate", ["Clock", "Gate", "Flops", "Gates", "Macros", "Pins", "Open"], rows))

    # Register banks
    shares = trees.share()
    banks = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in flops:
        bank = banks[bank_of(name)[0]]
        bank[0] += 1
        bank[1] += design.clock_part[name]
        bank[2] += design.dynamic[name] - design.clock_part[name] + design.leakage[name]
        bank[3] += shares[name]
    ranked = sorted(banks.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3]))
    rows = []
    for bank, (count, clock, data, tree) in ranked[:args.top]:
        rows.append([f"``{bank}``", count, mw(clock), mw(data), mw(clock + data), mw(tree), mw(clock + data + tree),
                     percent(clock + data + tree, total)])
    out.append(f"The {args.top} largest register banks are listed below, in mW. Data includes leakage. The tree "
               "share is the clock network's power, each buffer's and gate's shared evenly by the clock pins "
               "below it.\n")
    out.append(rst_table("Largest register banks (mW)",
                         ["Bank", "Flops", "Clock pins", "Data", "Own", "Tree share", "With tree", "Share"], rows))

    # Fields of register banks
    clock_network = group_total["Clock network"]
    registers = sum(design.dynamic[name] + design.leakage[name] for name in flops)
    if args.field:
        rows = []
        for label, pattern, low, high in args.field:
            regex = re.compile(pattern)
            low, high = int(low), int(high)
            chosen = []
            for name in flops:
                bank, bit = bank_of(name)
                if regex.fullmatch(bank) and bit is not None and low <= bit <= high:
                    chosen.append(name)
            if not chosen:
                raise InputError(f"field {label}: no register matches {pattern} [{high}:{low}]")
            own = sum(design.dynamic[name] + design.leakage[name] for name in chosen)
            tree = sum(shares[name] for name in chosen)
            # A clock's density counts both edges, so Q changes per rising edge
            # are twice the ratio of densities.
            clocked = [name for name in chosen if design.density(name, design.clock_pin[name]) > 0]
            changes = sum(2 * design.density(name, "Q") / design.density(name, design.clock_pin[name])
                          for name in clocked)
            rows.append([label, len(chosen), mw(own), mw(tree), mw(own + tree), percent(own + tree, total),
                         percent(tree, clock_network), percent(own, registers),
                         f"{changes / len(clocked):.3f}" if clocked else "-"])
        out.append("Selected fields are given below, in mW, with their own power as a share of all flops' "
                   "power and their tree share as a share of the clock network. Q per edge is the mean share "
                   "of the flops' clock edges that change their output.\n")
        out.append(rst_table("Selected fields (mW)",
                             ["Field", "Flops", "Own", "Tree share", "With tree", "Of total", "Of clock network",
                              "Of flops", "Q per edge"], rows))

    # Sum check
    checks = [f"sum check: instances {total * 1e3:.4f} mW, units {unit_sum * 1e3:.4f} mW "
              f"(difference {(unit_sum - total) * 1e3:+.6f} mW), groups {group_sum * 1e3:.4f} mW "
              f"(difference {(group_sum - total) * 1e3:+.6f} mW)"]
    failed = abs(unit_sum - total) > 1e-8 or abs(group_sum - total) > 1e-8
    if args.report:
        try:
            with open(args.report) as handle:
                figures = json.load(handle)["figures"]
            reported = figures["power_mw"]
            clock_reported = figures["clock_power_mw"]
            sequential_reported = figures["sequential_power_mw"]
        except (OSError, KeyError, ValueError) as error:
            raise InputError(f"{args.report}: no power figures ({error})")
        clock_cells = clock_network + sum(design.leakage[name] for name in trees.cells)
        checks.append(f"sum check: report {reported:.4f} mW, difference {total * 1e3 - reported:+.6f} mW")
        checks.append(f"report groups: clock {clock_reported:.3f} mW, sequential {sequential_reported:.3f} mW; "
                      f"here with leakage: clock network {clock_cells * 1e3:.3f} mW, flops {registers * 1e3:.3f} mW")
        failed |= abs(total * 1e3 - reported) > 0.005

    text = "\n".join(out + checks) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if failed:
        print("power_breakdown: FAIL sum check", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
