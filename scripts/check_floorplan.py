#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan settings
# ----------------------------------------------------------------------------
"""Holds a placed DEF to the flow's settings: outline and utilization, macro
orientation and halos, channel density, pin edges, scan chains, the scan enable
tree and the routing layers. Prints one line per finding and exits 1 on any."""

import argparse
import fnmatch
import re
import sys
import tkinter

ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")


def tcl_settings(files):
    interp = tkinter.Tcl()
    for name in files:
        interp.eval(f"source {{{name}}}")
    return interp


def tcl_list(interp, text):
    return list(interp.splitlist(text))


def lef_views(files):
    sizes, outputs = {}, {}
    for name in files:
        text = open(name).read()
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[macro] = (float(width), float(height))
            outputs[macro] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))
    return sizes, outputs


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
    parser.add_argument("--settings", nargs="+", default=["flow/config/floorplan.tcl", "flow/config/scan.tcl"])
    args = parser.parse_args()

    tcl = tcl_settings(args.settings)
    sizes, outputs = lef_views(args.lef)
    layout = read_def(args.def_file)
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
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
    netlist_area = float(report["cell_area_um2"]) + float(report["macro_area_um2"])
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
            elif (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                frontier.append(pin_net.get((inst, "X" if BUFFERS.match(master) else "Y")))
    scan_enables = sum(1 for c in cells.values() if c[0] in SCAN_FLOPS)
    if reached < scan_enables:
        faults.append(f"scan: the scan enable tree reaches {reached} of {scan_enables} scan flops")

    # ========================================================================
    # Verdict
    # ========================================================================
    print(f"core {core_width:.1f} x {core_height:.1f} um, utilization {outline_utilization:.1%} at the floorplan, "
          f"{placed_utilization:.1%} placed; {len(macros)} macros; chains {[n for _, n in lengths.values()]}")
    for fault in faults:
        print("FAIL", fault)
    print("check_floorplan:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
