#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_route_def.py : hold, splice and compare DEF wiring for ECO routes
# ----------------------------------------------------------------------------
"""Usage:
  eco_route_def.py hold PATCHED.def --nets NETS --lef TECH.lef --out SCRATCH.def
  eco_route_def.py splice PATCHED.def --routed ROUTED.def --nets NETS --out SPLICED.def
  eco_route_def.py compare REFERENCE.def OTHER.def --lef TECH.lef [--nets NETS] [--allow-removed]

NETS lists the changed nets, one DEF name a line. The scratch DEF holds every
other net in SPECIALNETS, its wiring written as fixed vias and rectangles, so
that the router sees it and cannot move it. flow/eco_route.tcl routes the
scratch DEF, and splice takes only the changed nets' wiring from its output.
compare exits with 1 when a net outside NETS, or any shape on a held layer,
differs, and with 2 when a file cannot be read.
"""

import argparse
import collections
import re
import sys

HELD_LAYERS = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# ============================================================================
# Technology
# ============================================================================
class Technology:
    def __init__(self, lef_files):
        self.layer_type = {}
        self.default_width = {}
        self.via_cut = {}
        for path in lef_files:
            self.read_lef(path)

    def read_lef(self, path):
        block = None
        name = None
        layers = []
        with open(path) as handle:
            for raw in handle:
                words = raw.split("#", 1)[0].split()
                if not words:
                    continue
                keyword = words[0].upper()
                if block is None:
                    if keyword == "LAYER" and len(words) > 1:
                        block, name = "layer", words[1]
                    elif keyword == "VIA" and len(words) > 1:
                        block, name, layers = "via", words[1], []
                    elif keyword in ("MACRO", "SITE", "VIARULE", "NONDEFAULTRULE", "SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                        block, name = "other", words[1] if len(words) > 1 else keyword
                    continue
                if keyword == "END" and (len(words) == 1 and block == "other" and name in ("SPACING", "PROPERTYDEFINITIONS", "UNITS")
                                         or len(words) > 1 and words[1] == name):
                    if block == "via":
                        cuts = [layer for layer in layers if self.layer_type.get(layer) == "CUT"]
                        if cuts:
                            self.via_cut[name] = cuts[0]
                    block = None
                    continue
                if block == "layer":
                    if keyword == "TYPE":
                        self.layer_type[name] = words[1].rstrip(";").upper()
                    elif keyword == "WIDTH" and len(words) >= 2 and name not in self.default_width:
                        self.default_width[name] = words[1]
                elif block == "via" and keyword == "LAYER":
                    layers.append(words[1].rstrip(";"))

    def finish(self, units):
        self.default_width = {layer: round(float(width) * units) for layer, width in self.default_width.items()}

    def width(self, layer):
        if layer not in self.default_width:
            raise DefError(f"no default width for layer {layer} in the technology LEF")
        return self.default_width[layer]


# ============================================================================
# DEF reading
# ============================================================================
class Entry:
    """One net of a NETS or SPECIALNETS section, as its lines."""

    def __init__(self, name, first, lines):
        self.name = name
        self.first = first
        self.lines = lines

    def tokens(self):
        return " ".join(self.lines).split()


class Design:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.units = None
        self.sections = {}
        self.entries = {"NETS": [], "SPECIALNETS": []}
        self.vias = {}
        self.rules = {}
        self.scan()

    def scan(self):
        index = 0
        count = len(self.lines)
        while index < count:
            line = self.lines[index]
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            if words and words[0] in ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES") and len(words) == 3:
                section = words[0]
                start = index
                index += 1
                while self.lines[index].split()[:2] != ["END", section]:
                    index += 1
                    if index >= count:
                        raise DefError(f"{self.path}: section {section} has no end")
                self.sections[section] = (start, index)
                if section in self.entries:
                    self.entries[section] = self.split_entries(start + 1, index)
                elif section == "VIAS":
                    self.read_vias(start + 1, index)
                else:
                    self.read_rules(start + 1, index)
            index += 1
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS DISTANCE MICRONS")

    def split_entries(self, begin, end):
        entries = []
        index = begin
        while index < end:
            words = self.lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] != "-":
                raise DefError(f"{self.path}:{index + 1}: unexpected line in a net section")
            first = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
                if index >= end:
                    raise DefError(f"{self.path}:{first + 1}: net {words[1]} has no end")
            entries.append(Entry(words[1], first, self.lines[first:index + 1]))
            index += 1
        return entries

    def read_vias(self, begin, end):
        text = " ".join(self.lines[begin:end])
        for chunk in text.split(";"):
            words = chunk.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            layers = []
            if "LAYERS" in words:
                layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
                cut = layers[1]
            else:
                cut = None
                for position, word in enumerate(words):
                    if word in ("RECT", "POLYGON"):
                        layers.append(words[position + 1])
                cut = layers
            self.vias[name] = cut

    def read_rules(self, begin, end):
        text = " ".join(self.lines[begin:end])
        for chunk in text.split(";"):
            words = chunk.split()
            if len(words) < 2 or words[0] != "-":
                continue
            widths = {}
            for position, word in enumerate(words):
                if word == "LAYER" and words[position + 2] == "WIDTH":
                    widths[words[position + 1]] = int(words[position + 3])
            self.rules[words[1]] = widths

    def via_cut(self, technology, name):
        if name in self.vias:
            cut = self.vias[name]
            if isinstance(cut, list):
                cuts = [layer for layer in cut if technology.layer_type.get(layer) == "CUT"]
                if not cuts:
                    raise DefError(f"{self.path}: via {name} has no cut layer")
                cut = cuts[0]
            return cut
        if name in technology.via_cut:
            return technology.via_cut[name]
        raise DefError(f"{self.path}: via {name} is defined neither in VIAS nor in the LEF")


# ============================================================================
# Net entries
# ============================================================================
def split_net(entry):
    """Connections and properties of a net, and its wiring as element token lists."""
    words = entry.tokens()
    if words[-1] != ";":
        words[-1] = words[-1][:-1]
    else:
        words = words[:-1]
    head = []
    wiring = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == "+" and position + 1 < len(words) and words[position + 1] in WIRING_KEYWORDS:
            element = [words[position + 1]]
            position += 2
            while position < len(words):
                word = words[position]
                if word == "NEW":
                    wiring.append(element)
                    element = []
                elif word == "+" and position + 1 < len(words) and words[position + 1] not in ("SHAPE", "MASK", "STYLE"):
                    break
                else:
                    element.append(word)
                position += 1
            wiring.append(element)
            continue
        head.append(word)
        position += 1
    return head, wiring


def net_rule(head):
    if "NONDEFAULTRULE" in head:
        return head[head.index("NONDEFAULTRULE") + 1]
    return None


def read_point(words, position, last):
    if words[position] != "(":
        raise DefError(f"expected a point at '{' '.join(words[position:position + 4])}'")
    close = words.index(")", position)
    values = words[position + 1:close]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y), extension, close + 1


def segment_box(start, end, half_width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    if x1 == x2 and y1 > y2 or y1 == y2 and x1 > x2:
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
        start_extension, end_extension = end_extension, start_extension
    if x1 == x2 and y1 != y2:
        return (x1 - half_width, y1 - start_extension, x1 + half_width, y2 + end_extension)
    if y1 == y2:
        return (x1 - start_extension, y1 - half_width, x2 + end_extension, y1 + half_width)
    raise DefError(f"diagonal wire from {start} to {end}")


def regular_shapes(design, technology, element, rule):
    """Shapes of one regular wiring element: ('wire', layer, box) or ('via', cut, name, x, y)."""
    layer = element[0]
    position = 1
    taper = False
    while position < len(element) and element[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if element[position] == "TAPER":
            taper = True
            position += 1
        else:
            raise DefError(f"wiring option {element[position]} is not handled: {' '.join(element)}")
    width = technology.width(layer)
    if rule and not taper:
        widths = design.rules.get(rule)
        if widths is None:
            raise DefError(f"non-default rule {rule} is not in the DEF")
        width = widths.get(layer, width)
    shapes = []
    last = None
    last_extension = None
    while position < len(element):
        word = element[position]
        if word == "(":
            point, extension, position = read_point(element, position, last)
            if extension is None:
                extension = width // 2
            if last is not None:
                shapes.append(("wire", layer, segment_box(last, point, width // 2, last_extension, extension)))
            last, last_extension = point, extension
        elif word == "RECT":
            if last is None or element[position + 1] != "(":
                raise DefError(f"RECT without a point: {' '.join(element)}")
            dx1, dy1, dx2, dy2 = (int(value) for value in element[position + 2:position + 6])
            shapes.append(("wire", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            position += 7
        elif word in ("VIRTUAL", "MASK"):
            raise DefError(f"wiring keyword {word} is not handled: {' '.join(element)}")
        else:
            if last is None:
                raise DefError(f"via {word} without a point")
            shapes.append(("via", design.via_cut(technology, word), word, last[0], last[1]))
            position += 1
            if position < len(element) and element[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise DefError(f"rotated via {word} is not handled")
    return shapes


def special_shapes(design, technology, element):
    """Shapes of one special wiring element, path ends flush unless extended."""
    if element[0] in ("RECT", "POLYGON"):
        raise DefError(f"special wiring {element[0]} is not handled")
    layer = element[0]
    width = int(element[1])
    position = 2
    while position < len(element) and element[position] == "+":
        position += 3 if element[position + 1] in ("SHAPE", "MASK", "STYLE") else 2
    shapes = []
    last = None
    last_extension = 0
    while position < len(element):
        word = element[position]
        if word == "(":
            point, extension, position = read_point(element, position, last)
            extension = extension or 0
            if last is not None:
                shapes.append(("wire", layer, segment_box(last, point, width // 2, last_extension, extension)))
            last, last_extension = point, extension
        elif word == "DO":
            columns, rows = int(element[position + 1]), int(element[position + 3])
            step_x, step_y = int(element[position + 5]), int(element[position + 6])
            via = shapes.pop()
            for row in range(rows):
                for column in range(columns):
                    shapes.append(via[:3] + (via[3] + column * step_x, via[4] + row * step_y))
            position += 7
        else:
            shapes.append(("via", design.via_cut(technology, word), word, last[0], last[1]))
            position += 1
    return shapes


def special_rects(words):
    """Top-level '+ RECT layer pt pt' items of a special net."""
    shapes = []
    for position, word in enumerate(words):
        if word == "+" and position + 1 < len(words) and words[position + 1] == "RECT":
            layer = words[position + 2]
            x1, y1 = int(words[position + 4]), int(words[position + 5])
            x2, y2 = int(words[position + 8]), int(words[position + 9])
            shapes.append(("wire", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return shapes


def net_shapes(design, technology, entry, special):
    head, wiring = split_net(entry)
    shapes = []
    rule = net_rule(head)
    for element in wiring:
        if element and element[0] in WIRING_KEYWORDS:
            element = element[1:]
        if not element:
            continue
        if special:
            shapes.extend(special_shapes(design, technology, element))
        else:
            shapes.extend(regular_shapes(design, technology, element, rule))
    if special:
        shapes.extend(special_rects(head))
    return shapes


def shape_layer(shape):
    return shape[1]


def read_names(path):
    with open(path) as handle:
        names = [line.split("#", 1)[0].strip() for line in handle]
    return [name for name in names if name]


def load(path, lef_files):
    design = Design(path)
    technology = Technology(lef_files)
    technology.finish(design.units)
    return design, technology


# ============================================================================
# Hold
# ============================================================================
def rect_items(layer, box):
    """'+ RECT' items for a box; a box odd in both sizes is written as two overlapping ones."""
    x1, y1, x2, y2 = box
    width, height = x2 - x1, y2 - y1
    if width % 2 and height % 2:
        if width > 1:
            boxes = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
        else:
            boxes = [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    else:
        boxes = [box]
    return [f"      + RECT {layer} ( {a} {b} ) ( {c} {d} )" for a, b, c, d in boxes]


def held_entry(design, technology, entry):
    head, _ = split_net(entry)
    shapes = net_shapes(design, technology, entry, special=False)
    if "NONDEFAULTRULE" in head:
        position = head.index("NONDEFAULTRULE")
        head = head[:position - 1] + head[position + 2:]
    lines = ["    " + " ".join(head)]
    vias = [shape for shape in shapes if shape[0] == "via"]
    wires = [shape for shape in shapes if shape[0] == "wire"]
    for number, (_, _, name, x, y) in enumerate(vias):
        keyword = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"      {keyword} {via_layer(design, technology, name)} 0 ( {x} {y} ) {name}")
    for _, layer, box in wires:
        lines.extend(rect_items(layer, box))
    lines[-1] += " ;"
    return lines


def via_layer(design, technology, name):
    """A routing layer of a via, for the layer field of special wiring."""
    cut = design.via_cut(technology, name)
    routing = [layer for layer, kind in technology.layer_type.items() if kind == "ROUTING"]
    order = list(technology.layer_type)
    below = [layer for layer in order[:order.index(cut)] if layer in routing]
    return below[-1]


def hold(arguments):
    design, technology = load(arguments.def_file, arguments.lef)
    lost = set(read_names(arguments.lost)) if arguments.lost else None
    changed = set(read_names(arguments.nets))
    names = {entry.name for entry in design.entries["NETS"]}
    missing = sorted(changed - names)
    if missing:
        raise DefError(f"changed nets not in {arguments.def_file}: {' '.join(missing[:10])}")

    kept = []
    held = []
    wired = 0
    for entry in design.entries["NETS"]:
        if entry.name in changed:
            head, wiring = split_net(entry)
            above = arguments.above and any(
                shape[1] in arguments.above if shape[0] == "wire" else shape[1] in arguments.above
                for shape in net_shapes(design, technology, entry, special=False))
            if wiring and lost is not None and entry.name not in lost and not above:
                kept.append(entry.lines)
                wired += 1
            elif wiring:
                print(f"eco_route_def: wiring of changed net {entry.name} dropped", file=sys.stderr)
                kept.append(["    " + " ".join(head) + " ;"])
            else:
                kept.append(entry.lines)
        else:
            held.append(held_entry(design, technology, entry))

    special_start, special_end = design.sections["SPECIALNETS"]
    nets_start, nets_end = design.sections["NETS"]
    special_count = len(design.entries["SPECIALNETS"]) + len(held)
    out = design.lines[:special_start]
    out.append(f"SPECIALNETS {special_count} ;")
    out.extend(design.lines[special_start + 1:special_end])
    for lines in held:
        out.extend(lines)
    out.extend(design.lines[special_end:nets_start])
    out.append(f"NETS {len(kept)} ;")
    for lines in kept:
        out.extend(lines)
    out.extend(design.lines[nets_end:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"held nets {len(held)}  changed nets {len(kept)}  special nets {special_count}")
    if lost is not None:
        print(f"changed nets that keep their wiring, having lost no pin: {wired}")


# ============================================================================
# Splice
# ============================================================================
def wiring_lines(entry):
    """Lines of an entry from its first wiring keyword, without the closing ';'."""
    for index, line in enumerate(entry.lines):
        words = line.split()
        if len(words) > 1 and words[0] == "+" and words[1] in WIRING_KEYWORDS:
            lines = list(entry.lines[index:])
            lines[-1] = re.sub(r"\s*;\s*$", "", lines[-1])
            return index, lines
    return None, []


def terminal_count(entry):
    """Connections of a net entry, before its wiring: ( INSTANCE PIN ) or ( PIN NAME )."""
    index, _ = wiring_lines(entry)
    text = " ".join(entry.lines if index is None else entry.lines[:index])
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text))


def splice(arguments):
    patched = Design(arguments.def_file)
    routed = Design(arguments.routed)
    changed = read_names(arguments.nets)
    routed_entries = {entry.name: entry for entry in routed.entries["NETS"]}
    patched_entries = {entry.name: entry for entry in patched.entries["NETS"]}

    replacements = {}
    new_vias = {}
    for name in changed:
        if name not in patched_entries:
            raise DefError(f"changed net {name} is not in {arguments.def_file}")
        if name not in routed_entries:
            raise DefError(f"changed net {name} is not among the routed nets of {arguments.routed}")
        _, wiring = wiring_lines(routed_entries[name])
        if not wiring and terminal_count(patched_entries[name]) < 2:
            continue
        if not wiring:
            raise DefError(f"changed net {name} has no wiring in {arguments.routed}")
        for element in split_net(routed_entries[name])[1]:
            for word in element:
                if word in routed.vias and word not in patched.vias:
                    new_vias[word] = True
        entry = patched_entries[name]
        index, _ = wiring_lines(entry)
        head = list(entry.lines if index is None else entry.lines[:index])
        head[-1] = re.sub(r"\s*;\s*$", "", head[-1])
        wiring[-1] += " ;"
        replacements[entry.first] = (len(entry.lines), head + wiring)

    out = []
    index = 0
    vias_section = patched.sections.get("VIAS")
    while index < len(patched.lines):
        if index in replacements:
            length, lines = replacements[index]
            out.extend(lines)
            index += length
            continue
        if new_vias and vias_section and index == vias_section[1]:
            for name in new_vias:
                out.append(via_definition(routed, name))
        out.append(patched.lines[index])
        index += 1
    if new_vias:
        if not vias_section:
            raise DefError("the routed nets use generated vias and the patched DEF has no VIAS section")
        start = vias_section[0]
        out[start] = f"VIAS {len(patched.vias) + len(new_vias)} ;"
        print(f"generated vias added: {' '.join(new_vias)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spliced nets {len(replacements)}")


def via_definition(design, name):
    start, end = design.sections["VIAS"]
    lines = []
    inside = False
    for line in design.lines[start + 1:end]:
        words = line.split()
        if words[:2] == ["-", name]:
            inside = True
        if inside:
            lines.append(line)
            if line.rstrip().endswith(";"):
                break
    return "\n".join(lines)


# ============================================================================
# Compare
# ============================================================================
def merge_split_rects(shapes):
    """Undo the split of boxes odd in both sizes, as hold writes them."""
    wires = {shape for shape in shapes if shape[0] == "wire"}
    for shape in list(wires):
        _, layer, (x1, y1, x2, y2) = shape
        if (x2 - x1) % 2 == 0 and (y2 - y1) % 2 and ("wire", layer, (x1 + 1, y1, x2 + 1, y2)) in wires:
            partner = ("wire", layer, (x1 + 1, y1, x2 + 1, y2))
            merged = ("wire", layer, (x1, y1, x2 + 1, y2))
        elif (y2 - y1) % 2 == 0 and x2 - x1 == 1 and ("wire", layer, (x1, y1 + 1, x2, y2 + 1)) in wires:
            partner = ("wire", layer, (x1, y1 + 1, x2, y2 + 1))
            merged = ("wire", layer, (x1, y1, x2, y2 + 1))
        else:
            continue
        if shapes[shape] and shapes[partner]:
            shapes[shape] -= 1
            shapes[partner] -= 1
            shapes[merged] += 1
    return +shapes


def design_shapes(design, technology):
    shapes = {}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for entry in design.entries[section]:
            found = net_shapes(design, technology, entry, special)
            shapes.setdefault(entry.name, collections.Counter()).update(found)
    return {name: merge_split_rects(found) for name, found in shapes.items()}


def compare(arguments):
    first, technology = load(arguments.def_file, arguments.lef)
    second = Design(arguments.other)
    changed = set(read_names(arguments.nets)) if arguments.nets else set()
    held_layers = arguments.held_layers.split(",")
    first_shapes = design_shapes(first, technology)
    second_shapes = design_shapes(second, technology)

    layers = collections.OrderedDict()
    for layer, kind in technology.layer_type.items():
        if kind in ("ROUTING", "CUT"):
            layers[layer] = [0, 0, 0]
    held_nets = []
    changed_nets = []
    failures = 0
    for name in sorted(set(first_shapes) | set(second_shapes)):
        old = first_shapes.get(name, collections.Counter())
        new = second_shapes.get(name, collections.Counter())
        if old == new:
            continue
        removed = old - new
        added = new - old
        is_changed = name in changed
        (changed_nets if is_changed else held_nets).append(name)
        for column, difference in ((0, removed), (1, added)):
            for shape, count in difference.items():
                layer = shape_layer(shape)
                counts = layers.setdefault(layer, [0, 0, 0])
                if is_changed:
                    counts[2] += count
                    if layer in held_layers and (column == 1 or not arguments.allow_removed):
                        failures += count
                else:
                    counts[column] += count

    print(f"{'layer':<10} {'held nets':>10} {'changed nets':>13}  held")
    for layer, (removed, added, of_changed) in layers.items():
        mark = "yes" if layer in held_layers else ""
        print(f"{layer:<10} {removed + added:>10} {of_changed:>13}  {mark}")
    print(f"held nets differing     {len(held_nets)}")
    for name in held_nets[:arguments.show]:
        print(f"  {name}")
    print(f"changed nets differing  {len(changed_nets)} of {len(changed)}")
    held_layer_shapes = sum(sum(layers[layer][:2]) for layer in held_layers if layer in layers)
    if held_nets or held_layer_shapes or failures:
        print(f"FAIL: {len(held_nets)} held nets differ, {held_layer_shapes + failures} shapes differ on held layers")
        return 1
    print("PASS: held nets and held layers unchanged")
    return 0


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="DEF wiring for metal-only ECO routes")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold", help="write the scratch DEF with every unlisted net special")
    command.add_argument("def_file", help="patched DEF")
    command.add_argument("--nets", required=True, help="changed nets, one a line")
    command.add_argument("--lef", nargs="+", required=True, help="technology LEF, then any other")
    command.add_argument("--out", required=True)
    command.add_argument("--lost", help="changed nets that lost a pin; the other changed nets keep their wiring")
    command.add_argument("--above", type=lambda text: set(text.split(",")), default=set(),
                         help="layers above the route's top: a changed net with wiring there is laid again")

    command = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    command.add_argument("def_file", help="patched DEF")
    command.add_argument("--routed", required=True, help="DEF written by the scratch route")
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare", help="wiring differences by layer and by net")
    command.add_argument("def_file", help="reference DEF")
    command.add_argument("other", help="DEF to judge")
    command.add_argument("--nets", help="changed nets, which may differ off the held layers")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--held-layers", default=",".join(HELD_LAYERS))
    command.add_argument("--allow-removed", action="store_true",
                         help="changed nets may lose wiring on held layers, never gain it")
    command.add_argument("--show", type=int, default=20, help="held nets listed at most")

    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
        elif arguments.command == "splice":
            splice(arguments)
        else:
            return compare(arguments)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"eco_route_def: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
