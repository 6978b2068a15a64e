#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : hand-off views against the routed block
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# Point of comparison: transition at every input and clock pin (ns), load on
# every output (pF)
TRANSITION = 0.1
LOAD = 0.02

# The model's timer and the check's differ by up to 30 ps on a few arcs of the
# slow corner. A model of another corner is off by hundreds of picoseconds on
# most arcs, and one without the block's 5% OCV by up to 140 ps.
TOLERANCE = 0.050

SHOWN = 8
failures = []


class ParseError(Exception):
    pass


def report(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'} {item:<10} {text}")
    if not passed:
        failures.append(item)
    return passed


# ============================================================================
# DEF and LEF
# ============================================================================
def read_def(path):
    """Die size in um and {pin: (direction, use)} of the PINS section."""
    units, die, pins, record = None, None, {}, None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(corners) != 4 or units is None:
                    raise ParseError(f"{path}: DIEAREA line: {line.strip()}")
                die = ((corners[2] - corners[0]) / units, (corners[3] - corners[1]) / units)
            elif words[:1] == ["PINS"]:
                record = ""
            elif words[:2] == ["END", "PINS"]:
                break
            elif record is not None:
                record += " " + line.strip()
    if die is None or record is None:
        raise ParseError(f"{path}: no DIEAREA or PINS section")
    for entry in record.split(" - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not direction:
            raise ParseError(f"{path}: pin {name} has no direction")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL")
    return die, pins


def read_lef(path, top):
    """Size, {pin: (direction, use, layers)} and all layers named in the macro."""
    size, pins, layers, pin, inside = None, {}, set(), None, False
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", top]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError(f"{path}: SIZE line: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = [None, "SIGNAL", set()]
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                pins[pin][1] = words[1]
            elif words[0] == "LAYER":
                layers.add(words[1])
                if pin:
                    pins[pin][2].add(words[1])
            elif words[0] == "OBS":
                pin = None
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", top]:
                break
    if size is None or not pins:
        raise ParseError(f"{path}: no MACRO {top} with SIZE and PIN")
    return size, {name: tuple(entry) for name, entry in pins.items()}, layers


def check_abstract(views, def_file, top):
    die, def_pins = read_def(def_file)
    size, lef_pins, layers = read_lef(views / f"{top}.lef", top)

    wrong = sorted(set(def_pins) ^ set(lef_pins))
    wrong += [name for name in sorted(set(def_pins) & set(lef_pins)) if def_pins[name][0] != lef_pins[name][0]]
    report(not wrong, "lef pins",
           f"{len(lef_pins)} pins against {len(def_pins)} in the DEF"
           + (f", differing: {' '.join(wrong[:SHOWN])}" if wrong else ", names and directions equal"))

    report(all(abs(a - b) < 0.001 for a, b in zip(size, die)), "lef size",
           f"SIZE {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    supplies = [name for name, (direction, use) in def_pins.items() if use in ("POWER", "GROUND")]
    placed = {name: lef_pins.get(name, (None, None, set()))[2] for name in supplies}
    good = supplies and all(found == {"TopMetal1"} for found in placed.values()) and "TopMetal2" not in layers
    report(good, "lef layers",
           ", ".join(f"{name} on {' '.join(sorted(found)) or 'nothing'}" for name, found in placed.items())
           + ("; TopMetal2 used" if "TopMetal2" in layers else "; no TopMetal2 shape"))


def check_constraints(views, top):
    for mode in MODES:
        path = views / f"{top}_{mode}.sdc"
        text = path.read_text()
        found = [line for line in text.splitlines()
                 if re.match(r"\s*source\s", line) or "/opt/" in line or re.search(r"\s/\w", line)]
        report("create_clock" in text and not found, f"sdc {mode}",
               f"{path.name}: " + (f"refers to a path: {found[0].strip()[:80]}" if found else "stands alone"))


# ============================================================================
# Liberty
# ============================================================================
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    """Nested groups as (type, arguments, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                if position + 3 >= len(tokens) or tokens[position + 3] != ";":
                    raise ParseError(f"{path}: attribute {name} near token {position}")
                attributes[name] = tokens[position + 2].strip('"')
                position += 4
            elif following == "(":
                try:
                    end = tokens.index(")", position)
                except ValueError:
                    raise ParseError(f"{path}: {name}( is not closed") from None
                arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = body()
                    if position >= len(tokens) or tokens[position] != "}":
                        raise ParseError(f"{path}: group {name} is not closed")
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                elif position < len(tokens) and tokens[position] == ";":
                    attributes[name] = arguments
                    position += 1
                else:
                    raise ParseError(f"{path}: {name}(...) near token {position}")
            else:
                raise ParseError(f"{path}: unexpected {name!r} near token {position}")
        return attributes, groups

    attributes, groups = body()
    if position != len(tokens) or len(groups) != 1 or groups[0][0] != "library":
        raise ParseError(f"{path}: not one library group")
    return groups[0]


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


def interpolate(axes, values, point):
    """Linear in each axis, as a timer reads a table, and extrapolated past its ends."""
    if not axes:
        return values[0]
    axis, rest = axes[0], axes[1:]
    stride = len(values) // len(axis)
    rows = [interpolate(rest, values[i * stride:(i + 1) * stride], point[1:]) for i in range(len(axis))]
    if len(axis) == 1:
        return rows[0]
    upper = min(max(1, sum(1 for x in axis if x < point[0])), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return rows[upper - 1] + (rows[upper] - rows[upper - 1]) * (point[0] - x0) / (x1 - x0)


def read_model(path, top):
    """{(kind, port, clock, edge): value} at the point of comparison."""
    _, _, _, groups = parse_liberty(path)
    templates = {arguments[0]: attributes for kind, arguments, attributes, _ in groups if kind == "lu_table_template"}
    cells = [group for group in groups if group[0] == "cell" and group[1] == [top]]
    if len(cells) != 1:
        raise ParseError(f"{path}: no cell {top}")
    point_of = {"related_pin_transition": TRANSITION, "constrained_pin_transition": TRANSITION,
                "input_net_transition": TRANSITION, "total_output_net_capacitance": LOAD}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late"}
    ignored = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
    tables = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}

    pins = [group for group in cells[0][3] if group[0] == "pin"]
    pins += [group for bus in cells[0][3] if bus[0] == "bus" for group in bus[3] if group[0] == "pin"]
    arcs = {}
    for _, arguments, pin_attributes, pin_groups in pins:
        port = arguments[0]
        # A timer adds the pin's own capacitance, which holds the block's wire
        # from its output buffer, to the load of the chip's net.
        point_of["total_output_net_capacitance"] = LOAD + float(pin_attributes.get("capacitance", 0))
        for timing_kind, _, timing, table_groups in pin_groups:
            if timing_kind != "timing" or timing.get("timing_type") in ignored:
                continue
            if timing.get("timing_type") not in kinds:
                raise ParseError(f"{path}: pin {port} has an arc of type {timing.get('timing_type')}")
            # The model gives the early clock-to-output in the group that has an sdf_cond.
            arc = "early" if "sdf_cond" in timing else kinds[timing["timing_type"]]
            for table, template_name, attributes, _ in table_groups:
                if table not in tables:
                    continue
                template = templates.get(template_name[0], {}) if template_name[0] != "scalar" else {}
                variables = [template[key] for key in ("variable_1", "variable_2", "variable_3") if key in template]
                axes = [numbers((attributes.get(f"index_{i + 1}") or template[f"index_{i + 1}"])[0])
                        for i in range(len(variables))]
                if any(variable not in point_of for variable in variables):
                    raise ParseError(f"{path}: pin {port} table on {variables}")
                values = [value for row in attributes["values"] for value in numbers(row)]
                expected = 1
                for axis in axes:
                    expected *= len(axis)
                if len(values) != expected:
                    raise ParseError(f"{path}: pin {port} table of {len(values)} values for {expected}")
                point = [point_of[variable] for variable in variables]
                arcs[(arc, port, timing["related_pin"], tables[table])] = interpolate(axes, values, point)
    return arcs


# ============================================================================
# Block timing
# ============================================================================
def run_timer(views, def_file, top, timer, logs):
    """Starts one timing session for each corner, side by side."""
    sessions = {}
    for corner in CORNERS:
        table = logs / f"check_{views.name}_{corner}.txt"
        table.unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=str(def_file),
                           CHECK_SPEF=str(views / f"{top}_{corner}.spef"), CHECK_SDC=str(views / f"{top}_func.sdc"),
                           CHECK_TABLE=str(table), CHECK_TRANSITION=str(TRANSITION), CHECK_LOAD=str(LOAD))
        log = open(logs / f"check_{views.name}_{corner}.log", "w")
        command = shlex.split(timer) + [str(Path(__file__).with_suffix(".tcl"))]
        sessions[corner] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), table, log)
    return sessions


def read_block(session):
    process, table, log = session
    status = process.wait()
    log.close()
    if status != 0 or not table.exists():
        raise ParseError(f"timing session ended with {status}, see {log.name}")
    arcs = {}
    for line in table.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[0] not in ("setup", "hold", "early", "late"):
            raise ParseError(f"{table}: {line}")
        arcs[tuple(words[:4])] = float(words[4])
    return arcs


def compare(corner, model, block):
    notes = [f"missing from the model: {' '.join(key)}" for key in sorted(set(block) - set(model))]
    notes += [f"no such path in the block: {' '.join(key)}" for key in sorted(set(model) - set(block))]
    worst = (0.0, None)
    for key in sorted(set(model) & set(block)):
        difference = model[key] - block[key]
        if abs(difference) > TOLERANCE:
            notes.append(f"{' '.join(key)}: model {model[key]:.3f} ns, block {block[key]:.3f} ns")
        if abs(difference) >= abs(worst[0]):
            worst = (difference, key)
    text = f"{len(model)} arcs against {len(block)} paths"
    if worst[1]:
        text += f", worst {worst[0] * 1000:+.1f} ps ({' '.join(worst[1])})"
    report(not notes, f"lib {corner}", text)
    for note in notes[:SHOWN]:
        print(f"     {note}")
    if len(notes) > SHOWN:
        print(f"     and {len(notes) - SHOWN} more")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the routed block")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--timer", required=True, help="command line of the timing sessions")
    parser.add_argument("--logs", type=Path, required=True)
    options = parser.parse_args()
    options.logs.mkdir(parents=True, exist_ok=True)
    top, views = options.top, options.views

    names = [f"{top}.gds", f"{top}.v", f"{top}.lef"] + [f"{top}_{mode}.sdc" for mode in MODES] \
        + [f"{top}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    absent = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if not options.def_file.is_file():
        absent.append(str(options.def_file))
    if not report(not absent, "files", f"{len(names) - len(absent)} of {len(names)} views in {views}"
                  + (f", missing: {' '.join(absent)}" if absent else "")):
        return 1

    sessions = run_timer(views, options.def_file, top, options.timer, options.logs)
    print(f"     arcs compared at {TRANSITION} ns transition and {LOAD * 1000:.0f} fF load, "
          f"within {TOLERANCE * 1000:.0f} ps")
    for step in (lambda: check_abstract(views, options.def_file, top), lambda: check_constraints(views, top)):
        try:
            step()
        except (ParseError, OSError, ValueError) as error:
            report(False, "parse", str(error))
    for corner in CORNERS:
        try:
            compare(corner, read_model(views / f"{top}_{corner}.lib", top), read_block(sessions[corner]))
        except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
            report(False, f"lib {corner}", str(error))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
