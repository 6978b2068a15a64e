#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_origin.py : endpoints that the hold repair cells serve
# ----------------------------------------------------------------------------
"""Usage: hold_origin.py NETLIST

NETLIST is the final Verilog netlist. Each cell of the hold repair (named
holdN) is followed forward through buffers and delay cells to the pins that
it serves, and counted by the kind of the endpoint and by its unit. A scan
data pin is a shift-mode path; data, reset and SRAM pins are function-mode
paths."""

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


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    instances = read(sys.argv[1])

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
                    loads[net].append((name, master, base))

    hold = [name for name, (master, _) in instances.items() if re.fullmatch(r"hold\d+", name)]
    if not hold:
        sys.exit("ERROR: the netlist holds no hold repair cell")

    by_kind = Counter()
    by_unit = Counter()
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
            for load, load_master, pin in loads.get(net, []):
                if PASS_MASTERS.match(load_master):
                    queue.append(instances[load][1]["X"][0])
                else:
                    unit = load.split(".")[0] if "." in load else "top"
                    ends.add((endpoint_kind(load_master, pin), unit))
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


if __name__ == "__main__":
    main()
