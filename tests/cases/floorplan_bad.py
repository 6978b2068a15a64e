#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_bad.py : placed layout with floorplan faults, for check_floorplan
# ----------------------------------------------------------------------------
"""Copies a placed DEF with three faults that check_floorplan must find: the
first loop-state macro turned R90, tk_epoch moved to the west edge, and one
cell moved into the halo of the first preamble macro. With a third argument
it writes one other fault instead: 'aspect', 'grown' or 'utilization' of the outline,
'spares' for the cfg spare cluster left out, 'chain' for one grid spare flop
taken off its scan chain, 'gated' for one grid spare flop on a gated clock
tree, 'port_reset' for one on the reset port's net, 'ties' for a pin of the
second loop-state macro on a tie net of the first, 'tie_level' for a low
pin of the first on its high tie, or 'tie_open' for one of its low pins
left open."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def remove_cells(text, names, scan_only=False):
    """Deletes the cells NAMES and their pins, or with SCAN_ONLY just their
    SCD and Q pins. The scan chain closes over each such flop, so that the
    chains stay whole, and a net left without pins goes too."""
    head, components, middle = re.match(r"(.*?^COMPONENTS \d+ ;\n)(.*?)(^END COMPONENTS.*)", text, re.S | re.M).groups()
    kept = components.splitlines(keepends=True)
    if not scan_only:
        kept = [line for line in kept
                if not (re.match(r"\s*- (\S+) ", line) and re.match(r"\s*- (\S+) ", line).group(1) in names)]
        if len(components.splitlines()) - len(kept) != len(names):
            sys.exit("floorplan_bad: a cell to remove is not a one-line component")
        count = int(re.search(r"^COMPONENTS (\d+) ;", head, re.M).group(1)) - len(names)
        head = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", head, flags=re.M)

    before, section, after = re.match(r"(.*?^NETS \d+ ;\n)(.*?)(^END NETS.*)", middle, re.S | re.M).groups()
    entries = re.findall(r"\s*- .*? ;\n", section, re.S)
    if "".join(entries) != section:
        sys.exit("floorplan_bad: the nets of the layout cannot be split into entries")
    nets = []
    for entry in entries:
        name = re.match(r"\s*- (\S+)", entry).group(1)
        body = entry.split("- " + name, 1)[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])
        tail = " + " + body.split(" + ", 1)[1].strip() if " + " in body else " ;"
        nets.append([name, pins, tail, entry])
    holder = {pin: index for index, net in enumerate(nets) for pin in net[1]}
    changed = set()
    for flop in sorted(names):
        up, down = holder.get((flop, "SCD")), holder.get((flop, "Q"))
        if up is None or down is None or up == down:
            continue
        moved = [pin for pin in nets[down][1] if pin[0] != flop]
        nets[up][1] += moved
        for pin in moved:
            holder[pin] = up
        nets[down][1] = []
        changed.update((up, down))
    for index, net in enumerate(nets):
        pins = [pin for pin in net[1] if pin[0] not in names or (scan_only and pin[1] not in ("SCD", "Q"))]
        if len(pins) != len(net[1]):
            net[1] = pins
            changed.add(index)
    lines = []
    for index, (name, pins, tail, entry) in enumerate(nets):
        if index not in changed:
            lines.append(entry)
        elif pins:
            lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + f"{tail}\n")
    before = re.sub(r"^NETS \d+ ;", f"NETS {len(lines)} ;", before, flags=re.M)
    return head + "".join(kept) + before + "".join(lines) + after


# Spare faults: the cfg cluster left out, as a spare stage that skipped one
# group; a grid flop off its chain, as a stitch that missed it.
if len(sys.argv) > 3 and sys.argv[3] == "spares":
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    names = set(re.findall(r"^\s*- (spare_cfg_\S+) ", components, re.M))
    if not names:
        sys.exit("floorplan_bad: the layout holds no cfg spare cluster")
    open(target, "w").write(remove_cells(text, names))
    print(f"floorplan_bad: wrote {target} without the {len(names)} cells of the cfg spare cluster")
    sys.exit(0)
if len(sys.argv) > 3 and sys.argv[3] == "chain":
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    flops = sorted(re.findall(r"^\s*- (spare_grid_\S+_flop_\d+) ", components, re.M))
    if not flops:
        sys.exit("floorplan_bad: the layout holds no grid spare flop")
    flop = flops[0]
    open(target, "w").write(remove_cells(text, {flop}, scan_only=True))
    print(f"floorplan_bad: wrote {target} with {flop} taken off its scan chain")
    sys.exit(0)

# Grid flop faults: one grid spare flop moved onto a clock gate's tree, or
# onto the reset port's own net, as a spare stage that copied the wrong flop.
def move_pin(text, inst, pin, target):
    """Takes the pin (INST PIN) off its net and puts it on the net TARGET."""
    pair = f"( {inst} {pin} )"
    before, section, after = re.match(r"(.*?^NETS \d+ ;\n)(.*?)(^END NETS.*)", text, re.S | re.M).groups()
    entries = re.findall(r"\s*- .*? ;\n", section, re.S)
    found = [index for index, entry in enumerate(entries) if pair in entry]
    goal = [index for index, entry in enumerate(entries) if re.match(rf"\s*- {re.escape(target)}\s", entry)]
    if len(found) != 1 or len(goal) != 1:
        sys.exit(f"floorplan_bad: cannot move {pair} onto {target}")
    entries[found[0]] = entries[found[0]].replace(" " + pair, "", 1)
    entries[goal[0]] = re.sub(r"^(\s*- \S+)", lambda m: f"{m.group(1)} {pair}", entries[goal[0]], count=1)
    return before + "".join(entries) + after


if len(sys.argv) > 3 and sys.argv[3] in ("gated", "port_reset"):
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    flops = sorted(re.findall(r"^\s*- (spare_grid_\S+_flop_\d+) ", components, re.M))
    if not flops:
        sys.exit("floorplan_bad: the layout holds no grid spare flop")
    if sys.argv[3] == "gated":
        gates = re.findall(r"^\s*- (\S+) sg13g2_slgcp_1 ", components, re.M)
        nets = [re.search(rf"^\s*- (\S+) [^;]*\( {re.escape(gate)} GCLK \)", text, re.M) for gate in gates]
        target, pin = next(found.group(1) for found in nets if found), "CLK"
    else:
        target, pin = re.search(r"^\s*- (\S+) \( PIN rst_core_n \)", text, re.M).group(1), "RESET_B"
    text = move_pin(text, flops[0], pin, target)
    open(sys.argv[2], "w").write(text)
    print(f"floorplan_bad: wrote {sys.argv[2]} with {flops[0]} {pin} on {target}")
    sys.exit(0)

# Tie faults: a constant pin of the second loop-state macro moved onto a tie
# net of the first, as a grouping that ran past a macro's end; a low pin of
# the first moved onto its high tie; or one of its low pins left open.
if len(sys.argv) > 3 and sys.argv[3] in ("ties", "tie_level", "tie_open"):
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    ties = {name: {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}[master]
            for name, master in re.findall(r"^\s*- (\S+) (sg13g2_tie(?:lo|hi)) ", components, re.M)
            if not name.startswith("spare_")}
    nets = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    found = {}
    for entry in re.findall(r"^\s*- .*? ;$", nets, re.S | re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
        level = next((ties[inst] for inst, _pin in pins if inst in ties), None)
        for macro in (r"u_state\[0\]", r"u_state\[1\]"):
            on_macro = [pin for pin in pins if macro in pin[0]]
            if level and on_macro and (macro, level) not in found:
                found[(macro, level)] = (re.match(r"\s*- (\S+)", entry).group(1), on_macro)
    if len(found) != 4:
        sys.exit("floorplan_bad: the layout lacks low and high tie nets on the first two loop-state macros")
    if sys.argv[3] == "ties":
        tie_net = found[(r"u_state\[0\]", "low")][0]
        inst, pin = found[(r"u_state\[1\]", "low")][1][0]
        text = move_pin(text, inst, pin, tie_net)
        fault = f"{inst} {pin} on {tie_net}"
    elif sys.argv[3] == "tie_level":
        tie_net = found[(r"u_state\[0\]", "high")][0]
        inst, pin = found[(r"u_state\[0\]", "low")][1][0]
        text = move_pin(text, inst, pin, tie_net)
        fault = f"{inst} {pin} on {tie_net}"
    else:
        inst, pin = found[(r"u_state\[0\]", "low")][1][0]
        opened = text.replace(f" ( {inst} {pin} )", "", 1)
        if opened == text:
            sys.exit(f"floorplan_bad: cannot take {inst} {pin} off its net")
        text, fault = opened, f"{inst} {pin} open"
    open(target, "w").write(text)
    print(f"floorplan_bad: wrote {target} with {fault}")
    sys.exit(0)

# A second case: the die 110 um wider to the east, as an outline with routing
# space outside the core; a third: the floorplan report's netlist area 10% low,
# as a core sized for a smaller netlist.
if len(sys.argv) > 3 and sys.argv[3] == "aspect":
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    wider = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(die.group(3)) + 110 * units} {die.group(4)} )"
    open(target, "w").write(text.replace(die.group(0), wider))
    print(f"floorplan_bad: wrote {target} with the die 110 um wider")
    sys.exit(0)
# For the 160 MHz grade: a die 2.7% larger in area at the same aspect ratio,
# which the locked die bar alone would pass.
if len(sys.argv) > 3 and sys.argv[3] == "grown":
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    scale = 1.027 ** 0.5
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    grown = f"DIEAREA ( {x1} {y1} ) ( {x1 + round((x2 - x1) * scale)} {y1 + round((y2 - y1) * scale)} )"
    open(target, "w").write(text.replace(die.group(0), grown))
    print(f"floorplan_bad: wrote {target} with the die 2.7% larger")
    sys.exit(0)
if len(sys.argv) > 3 and sys.argv[3] == "utilization":
    report = open(sys.argv[4]).read()
    area = float(re.search(r"cell_area_um2\s+(\S+)", report).group(1))
    report = re.sub(r"cell_area_um2\s+\S+", f"cell_area_um2     {0.85 * area:.1f}", report)
    open(sys.argv[5], "w").write(report)
    open(target, "w").write(text)
    print(f"floorplan_bad: wrote {sys.argv[5]} with the cell area 15% low")
    sys.exit(0)

# Loop-state macro turned R90 (DEF orientation W)
text, turned = re.subn(r"(- \S*u_state\\\[0\\\]\S*u_macro \S+ .*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )\S+",
                       r"\1W", text, count=1)

# tk_epoch on the west edge
pin = re.search(r"- tk_epoch \+ NET tk_epoch.*?;", text, re.S).group(0)
moved_pin = re.sub(r"\+ PLACED \( -?\d+ (-?\d+) \) \S+", r"+ PLACED ( 0 \1 ) E", pin)
text = text.replace(pin, moved_pin)

# One cell inside the halo of the first preamble macro
macro = re.search(r"- \S*u_bank\\\[0\\\]\S*u_macro \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
cell = re.search(r"- (\S+) sg13g2_inv_1 .*?\+ PLACED \( -?\d+ -?\d+ \) \S+", text)
moved_cell = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", f"+ PLACED ( {int(macro.group(1)) + 10000} {int(macro.group(2)) - 2000} )",
                    cell.group(0))
text = text.replace(cell.group(0), moved_cell)

if not (turned and moved_pin != pin and moved_cell != cell.group(0)):
    sys.exit("floorplan_bad: a fault could not be planted")
open(target, "w").write(text)
print(f"floorplan_bad: wrote {target}")
