#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_area.py : cells and area by unit of one or two products
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

from unit_rule import CONNECTION, SYNTHESIS_NAME, UNITS, neighbours_of, unit_of, vote

REGISTER     = re.compile(r"sg13g2_s?df")
FLOW_NAME    = re.compile(r"[A-Za-z]\w*$")
LANE         = re.compile(r"u_lane\[(\d+)\]$")
SRAM         = "SRAM macros"
SPARE        = "spare cells"
OTHER        = "top level and other"
TOTAL        = "total"
MEAN_LANE    = "mean lane"


def fail(message):
    sys.exit(f"unit_area: {message}")


# ============================================================================
# LEF
# ============================================================================
def read_masters(paths):
    masters = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"class": "", "area": None}
                elif master and words[0] == "CLASS" and not masters[master]["class"]:
                    masters[master]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif master and words[0] == "SIZE" and masters[master]["area"] is None:
                    masters[master]["area"] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["END", master]:
                    master = None
    return masters


# ============================================================================
# DEF
# ============================================================================
# Only the connections of a net before its first '+' are read, as the unit
# picture reads them.
def read_def(path):
    instances, nets = [], []
    declared = None
    section = None
    statement = ""
    net = None
    reading_connections = False

    with open(path) as def_file:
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
                if text.endswith(";"):
                    fields = statement.split()
                    instances.append((fields[1], fields[2]))
                    statement = ""
                continue

            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    if net is not None:
                        nets.append(CONNECTION.findall(net))
                    section = None
                elif words[0] == "-":
                    if net is not None:
                        nets.append(CONNECTION.findall(net))
                    net = text.split("+")[0]
                    reading_connections = "+" not in text
                elif reading_connections:
                    net += " " + text.split("+")[0]
                    reading_connections = "+" not in text
                continue

            if words[0] == "COMPONENTS":
                section = "COMPONENTS"
                declared = int(words[1])
            elif words[0] == "NETS":
                section = "NETS"

    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    return instances, nets, declared


# ============================================================================
# Verilog netlist
# ============================================================================
TOKEN       = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\S",
                         re.S)
INSTANCE    = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS    = {"module", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
DECLARATION = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def plain(token):
    return token[1:] if token.startswith("\\") else token


# Bits of an expression, most significant first, with None for a constant bit.
def expression_bits(tokens, start, vectors):
    token = tokens[start]
    if token == "{":
        position = start + 1
        if tokens[position].isdigit() and tokens[position + 1] == "{":
            inner, position = expression_bits(tokens, position + 1, vectors)
            return inner * int(tokens[start + 1]), position + 1
        bits = []
        while True:
            part, position = expression_bits(tokens, position, vectors)
            bits += part
            if tokens[position] != ",":
                return bits, position + 1
            position += 1
    if token[0].isdigit() or token[0] == "'":
        width = token.split("'")[0] if "'" in token else "1"
        return [None] * int(width or 1), start + 1
    name = plain(token)
    if tokens[start + 1] == "[":
        if tokens[start + 3] == "]":
            return [f"{name}[{tokens[start + 2]}]"], start + 4
        high, low = int(tokens[start + 2]), int(tokens[start + 4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], start + 6
    if name in vectors:
        return [f"{name}[{index}]" for index in vectors[name]], start + 1
    return [name], start + 1


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    declared = sum(1 for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS)
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("(*", "/*", "//"))]

    modules = 0
    vectors = {}
    alias = {}
    instances, pins = [], []
    position = 0
    while position < len(tokens):
        if tokens[position] == "endmodule":
            position += 1
            continue
        end = tokens.index(";", position)
        statement = tokens[position:end] + [";"]
        position = end + 1
        first = statement[0]

        if first == "module":
            modules += 1
            continue

        # Declarations and aliases
        if first in DECLARATION:
            index = 1
            while statement[index] in ("signed", "wire", "reg"):
                index += 1
            bits = None
            if statement[index] == "[":
                high, low = int(statement[index + 1]), int(statement[index + 3])
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
                index += 5
            for token in statement[index:-1]:
                if token != "," and bits is not None:
                    vectors[plain(token)] = bits
            continue
        if first == "assign":
            equals = statement.index("=")
            left, _ = expression_bits(statement, 1, vectors)
            right, _ = expression_bits(statement, equals + 1, vectors)
            for target, source in zip(reversed(left), reversed(right)):
                if target is not None and source is not None:
                    alias[target] = source
            continue

        # Instance with named connections
        master, name = first, plain(statement[1])
        if statement[2] != "(":
            fail(f"{path}: instance {name} has parameters, which are not read")
        instances.append((name, master))
        index = 3
        while statement[index] == ".":
            pin = statement[index + 1]
            index += 3
            if statement[index] != ")":
                bits, index = expression_bits(statement, index, vectors)
                pins.extend((net, name, pin) for net in bits if net is not None)
            index += 1
            if statement[index] == ",":
                index += 1
        if statement[index:] != [")", ";"]:
            fail(f"{path}: instance {name} has connections by position, which are not read")

    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    nets = {}
    for net, cell, pin in pins:
        nets.setdefault(resolve(net), []).append((cell, pin))
    return instances, list(nets.values()), declared


# ============================================================================
# Units
# ============================================================================
# Cells named by synthesis follow the rule of the unit picture, so that both
# agree. Cells that the layout flow added take their unit the same way after
# them, and never change the unit of a synthesis cell. The flow gives its cells
# flat names (rebuffer12, clkbuf_leaf_3_clk_core), while registers keep their
# hierarchy.
def product(path, kind, masters):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    instances, nets, declared = read_def(path) if kind == "def" else read_netlist(path)

    missing = Counter(master for _, master in instances
                      if master not in masters or masters[master]["area"] is None)
    if missing:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(missing.items()))
        fail(f"{path}: no LEF size for {listed}")

    unit = {}
    for name, _ in instances:
        found = unit_of(name)
        if found:
            unit[name] = found
    neighbours = neighbours_of(nets)

    synthesis = [name for name, _ in instances if SYNTHESIS_NAME.match(name) and name not in unit]
    by_synthesis = vote(unit, synthesis, neighbours)
    added = [name for name, _ in instances
             if name not in unit and FLOW_NAME.match(name) and not name.startswith("spare_")]
    by_flow = vote(unit, added, neighbours)

    row_of = {}
    fillers = Counter()
    for name, master in instances:
        kind_of_master = masters[master]["class"]
        if kind_of_master.startswith("CORE SPACER"):
            fillers["cells"] += 1
            fillers["area"] += masters[master]["area"]
            continue
        if kind_of_master.startswith("BLOCK"):
            row_of[name] = (SRAM, master)
        elif plain(name).startswith("spare_"):
            row_of[name] = (SPARE, master)
        else:
            row_of[name] = (unit.get(name, OTHER), master)

    rows = {}
    for row, master in row_of.values():
        figures = rows.setdefault(row, Counter())
        figures["cells"] += 1
        figures["registers"] += bool(REGISTER.match(master))
        figures["area"] += masters[master]["area"]

    # Sums against the file's own count and every cell's area
    cells = sum(figures["cells"] for figures in rows.values())
    area = sum(figures["area"] for figures in rows.values())
    all_area = sum(masters[master]["area"] for _, master in instances) - fillers["area"]
    if cells + fillers["cells"] != declared:
        fail(f"{path}: the units and fillers hold {cells + fillers['cells']} cells, the file {declared}")
    if abs(area - all_area) > 1e-6 * max(all_area, 1.0):
        fail(f"{path}: the units hold {area:.3f} um2, the cells {all_area:.3f} um2")

    rows[TOTAL] = Counter(cells=cells, registers=sum(figures["registers"] for figures in rows.values()),
                          area=area)
    lanes = [row for row in rows if LANE.match(row)]
    if lanes:
        rows[MEAN_LANE] = Counter({key: sum(rows[lane][key] for lane in lanes) / len(lanes)
                                   for key in ("cells", "registers", "area")})
    return {"rows": rows, "lanes": lanes, "fillers": fillers, "by_synthesis": by_synthesis,
            "by_flow": by_flow}


# ============================================================================
# Table
# ============================================================================
def number(value, decimals):
    return f"{value:,.{decimals}f}"


def table(labels, products):
    lanes = sorted({lane for result in products for lane in result["lanes"]}, key=lambda lane: int(LANE.match(lane)[1]))
    order = list(UNITS[:2]) + lanes + list(UNITS[2:]) + [SRAM, SPARE, OTHER, TOTAL, MEAN_LANE]

    header = ["unit"]
    for label in labels:
        header += [f"{label} {name}".strip() for name in ("cells", "registers", "area (um2)")]
    if len(products) == 2:
        header.append(f"area {labels[1]} - {labels[0]} (um2)")

    body = []
    for row in order:
        if not any(row in result["rows"] for result in products):
            continue
        decimals = 1 if row == MEAN_LANE else 0
        line = [row]
        for result in products:
            figures = result["rows"].get(row)
            if figures is None:
                line += ["-", "-", "-"]
            else:
                line += [number(figures["cells"], decimals), number(figures["registers"], decimals),
                         number(figures["area"], 1)]
        if len(products) == 2:
            first, second = (result["rows"].get(row, Counter()) for result in products)
            line.append(f"{second['area'] - first['area']:+,.1f}")
        body.append(line)

    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(line):
        cells = [line[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(line[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    lines = [rule, text(header), rule]
    for line in body:
        if line[0] in (TOTAL, MEAN_LANE):
            lines.append("")
        lines.append(text(line))
    lines.append(rule)
    return "\n".join(lines)


def counted(labels, products, key):
    return ", ".join(f"{result[key]:,} cells" + (f" in {label}" if label else "")
                     for label, result in zip(labels, products))


# ============================================================================
# Products
# ============================================================================
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", default=[], help="flat gate-level netlist")
parser.add_argument("--def", dest="def_files", action="append", default=[], help="placed or routed DEF")
parser.add_argument("--label", action="append", default=[], help="name of each product, in order")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", help="reStructuredText table")
args = parser.parse_args()

if bool(args.netlist) == bool(args.def_files):
    fail("give netlists or DEFs, not both")
kind, paths = ("netlist", args.netlist) if args.netlist else ("def", args.def_files)
if len(paths) > 2:
    fail("at most two products are compared")
labels = args.label or (paths if len(paths) == 2 else [""])
if len(labels) != len(paths):
    fail(f"{len(labels)} labels for {len(paths)} products")

masters = read_masters(args.lef)
products = [product(path, kind, masters) for path in paths]

sources = " and ".join(f"{label} ({path})" if label else path for label, path in zip(labels, paths))
heading = f"Cells and cell area by unit of {sources}. Areas are the LEF sizes of the cells in um2."

notes = [f"Cells named by synthesis take the most common unit of the cells on their small signal nets, "
         f"as in the unit picture ({counted(labels, products, 'by_synthesis')})."]
if any(result["by_flow"] for result in products):
    notes.append(f"Cells added by the layout flow then take theirs the same way "
                 f"({counted(labels, products, 'by_flow')}).")
notes.append("The rest count as top level and other, and the mean lane is taken over the lanes of its "
             "own product.")
fillers = [f"{result['fillers']['cells']:,} cells ({number(result['fillers']['area'], 1)} um2)"
           + (f" in {label}" if label else "") for label, result in zip(labels, products) if result["fillers"]["cells"]]
if fillers:
    notes.append(f"Fillers are left out, {' and '.join(fillers)}.")

report = "\n\n".join([heading, table(labels, products), " ".join(notes)]) + "\n"
print(report, end="")
if args.out:
    with open(args.out, "w") as out:
        out.write(report)
