#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_origin.py : placed cells by kind and the stage that added them
# ----------------------------------------------------------------------------
"""Usage: cell_origin.py NETLIST STAGE=DEF... [--csv FILE]

NETLIST is the synthesized netlist. Each STAGE=DEF is a layout stage in flow
order, the last being the final layout. Every standard cell of the final
layout (fill, decap and macros aside) is given its kind and the first stage
that holds its name. Buffers, inverters and delay cells added by the layout
are also grouped by the repair that named them."""

import csv
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", re.M)

# Layout cells are named by the step that inserted them.
REPAIRS = [
    ("clock tree",            r"^(clkbuf_|clk_core_trunk_|clk_core_tap|hclk_trunk_|hclk_tap)"),
    ("hold repair",           r"^hold\d+$"),
    ("net buffering",         r"^rebuffer\d+$"),
    ("fanout trees",          r"^fanout\d+$"),
    ("slew and load repair",  r"^(load_slew|max_cap|max_length|wire)\d+$"),
    ("port buffers",          r"^(input\d+|output\d+|\S+_buffer\d*)$"),
    ("restructured logic",    r"^remap\d+$"),
    ("shared SRAM ties",      r"^u_macro_tie_(low|high)_\d+$"),
    ("tie per pin",           r"\.u_macro_\d+$|^_\d+_$"),
    ("antenna diodes",        r"^ANTENNA_"),
    ("spare cells",           r"^spare_"),
]


def unescape(name):
    return name.replace("\\", "")


def kind(master, name=""):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")) or not master.startswith("sg13g2_"):
        return None
    if name.startswith("spare_"):
        return "spare"
    for prefix, label in [("sg13g2_tie", "tie"), ("sg13g2_antenna", "antenna diode"),
                          ("sg13g2_dlygate", "delay"), ("sg13g2_buf", "buffer"),
                          ("sg13g2_clkbuf", "buffer"), ("sg13g2_inv", "inverter")]:
        if master.startswith(prefix):
            return label
    return "logic"


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"ERROR: {path} has no COMPONENTS section")
    cells = {}
    for name, master in COMPONENT.findall(text[start:end]):
        cells[unescape(name)] = master
    return cells


def repair(name):
    leaf = name.split(".")[-1] if not re.search(r"\.u_macro_\d+$", name) else name
    for label, pattern in REPAIRS:
        if re.search(pattern, leaf):
            return label
    return None


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    out_csv = None
    if "--csv" in argv:
        at = argv.index("--csv")
        out_csv = argv[at + 1]
        argv = argv[:at] + argv[at + 2:]

    netlist = open(argv[1]).read()
    synth = {unescape(name): master for master, name in INSTANCE.findall(netlist)}
    synth_kinds = Counter(kind(master) for master in synth.values() if kind(master))
    if not synth:
        sys.exit(f"ERROR: no cells read from {argv[1]}")

    stages = []
    for word in argv[2:]:
        if "=" not in word:
            sys.exit(f"ERROR: stage '{word}' is not STAGE=DEF")
        label, path = word.split("=", 1)
        stages.append((label, components(path)))

    final = stages[-1][1]
    by_stage = Counter()
    by_repair = Counter()
    unknown = []
    for name, master in final.items():
        cell_kind = kind(master, name)
        if not cell_kind:
            continue
        if name in synth:
            origin = "synthesis"
        else:
            origin = next(label for label, cells in stages if name in cells)
            label = repair(name)
            if label is None:
                unknown.append(f"{name} ({master})")
                continue
            by_repair[(label, cell_kind)] += 1
        by_stage[(origin, cell_kind)] += 1

    if unknown:
        print(f"ERROR: {len(unknown)} layout cells with no known origin, such as {', '.join(unknown[:5])}")
        return 1

    kinds = ["logic", "inverter", "buffer", "delay", "tie", "antenna diode", "spare"]
    origins = ["synthesis"] + [label for label, _ in stages]
    rows = [["origin"] + kinds + ["total"]]
    for origin in origins:
        counts = [by_stage[(origin, k)] for k in kinds]
        if sum(counts):
            rows.append([origin] + counts + [sum(counts)])
    totals = [sum(by_stage[(o, k)] for o in origins) for k in kinds]
    rows.append(["total"] + totals + [sum(totals)])
    rows.append(["at synthesis"] + [synth_kinds[k] for k in kinds] + [sum(synth_kinds.values())])

    width = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(str(value).rjust(width[i]) if i else str(value).ljust(width[i])
                        for i, value in enumerate(row)))
    print()
    print("layout cells by the step that named them")
    for (label, cell_kind), count in sorted(by_repair.items(), key=lambda item: -item[1]):
        print(f"  {label:22s} {cell_kind:14s} {count:6d}")

    if out_csv:
        with open(out_csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
