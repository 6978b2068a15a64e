# ----------------------------------------------------------------------------
# unit_rule.py : unit of a cell from its name or nets
# ----------------------------------------------------------------------------

import re
from collections import Counter, defaultdict

UNITS          = ("u_capture", "u_search", "u_loop", "u_meas", "u_regs", "u_ahb")
UNIT_NAME      = re.compile(r"(u_[a-z]+(\[\d+\])?)[./]")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
CONNECTION     = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Scan, clock and reset pins and wide nets (enables, selects) join cells of
# different units, so they carry no unit.
UNRELATED_PINS = {"SCD", "SCE", "CLK", "RESET_B", "SET_B", "GATE"}
MAX_FANOUT     = 32


def unit_of(name):
    match = UNIT_NAME.match(name.replace("\\", ""))
    if not match:
        return None
    unit = match.group(1)
    if unit in UNITS or unit.startswith("u_lane["):
        return unit
    return None


# Each net is a list of (cell, pin); DEF gives PIN as the cell of a port.
def neighbours_of(nets):
    neighbours = defaultdict(list)
    for connections in nets:
        cells = [cell for cell, pin in connections if cell != "PIN" and pin not in UNRELATED_PINS]
        if len(cells) > MAX_FANOUT:
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)
    return neighbours


# A cell takes the most common unit among its neighbours, repeated until
# nothing changes. Ties go to the unit that sorts last.
def vote(unit, names, neighbours):
    inferred = 0
    while True:
        found = {}
        for name in names:
            if name in unit:
                continue
            votes = Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
        if not found:
            break
        unit.update(found)
        inferred += len(found)
    return inferred
