# ----------------------------------------------------------------------------
# layout_picture.py : LEF and DEF reading and drawing for pictures
# ----------------------------------------------------------------------------

import re
from types import SimpleNamespace

import klayout.db as db
import klayout.lay as lay

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
RECT      = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# ============================================================================
# LEF macros and sites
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
                if words[0] == "MACRO" or (words[0] == "SITE" and len(words) == 2 and master is None):
                    master = words[1]
                    masters[master] = {"class": None, "size": None}
                elif master and words[0] == "CLASS" and masters[master]["class"] is None:
                    masters[master]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif master and words[0] == "SIZE" and masters[master]["size"] is None:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return masters


# ============================================================================
# DEF components, rows, blockages and nets
# ============================================================================
# Only the connections of a net before its first '+' are kept, never the
# routing, and nets are skipped unless asked for: a routed DEF is mostly wires.
def read_def(path, masters, with_nets=False):
    layout = SimpleNamespace(design=None, units=None, die=None, rows=db.Box(), components=[],
                             blockages=[], nets=[])
    section = None
    statement = ""
    net_text = None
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
                if not text.endswith(";"):
                    continue
                fields = statement.split()
                placement = PLACEMENT.search(statement)
                statement = ""
                if placement is None:
                    continue
                layout.components.append((fields[1], fields[2], int(placement.group(2)),
                                          int(placement.group(3)), placement.group(4)))
                continue

            if section == "BLOCKAGES":
                if words[:2] == ["END", "BLOCKAGES"]:
                    section = None
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                if statement.split()[1] == "PLACEMENT":
                    for corners in RECT.findall(statement):
                        layout.blockages.append(db.Box(*(int(value) for value in corners)))
                statement = ""
                continue

            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    if net_text is not None:
                        layout.nets.append(net_text)
                    section = None
                    continue
                if not with_nets:
                    continue
                if words[0] == "-":
                    if net_text is not None:
                        layout.nets.append(net_text)
                    net_text = text.split("+")[0]
                    reading_connections = "+" not in text
                elif reading_connections:
                    net_text += " " + text.split("+")[0]
                    reading_connections = "+" not in text
                continue

            if words[0] == "DESIGN":
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                layout.die = db.Box(points[0], points[1], points[2], points[3])
            elif words[0] == "ROW":
                x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 11 else 0
                site = masters.get(words[2], {}).get("size") or (0.0, 0.0)
                width = (count_x - 1) * step_x + round(site[0] * layout.units)
                layout.rows += db.Box(x, y, x + width, y + count_y * round(site[1] * layout.units))
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                section = words[0]

    if layout.design is None or layout.units is None or layout.die is None or not layout.components:
        raise ValueError(f"{path} has no design, units, die area or placed components")
    missing = sorted({master for _, master, _, _, _ in layout.components if master not in masters})
    if missing:
        raise ValueError(f"{path}: no LEF macro for {', '.join(missing[:5])}")
    return layout


def cell_box(master_size, x, y, orientation, units):
    width, height = (round(value * units) for value in master_size)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# ============================================================================
# Picture
# ============================================================================
# Layers added later are drawn on top.
class Picture:
    def __init__(self, design, units, text_colour=0x000000):
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("grid-show-ruler", "false")
        self.index = self.view.create_layout(True)
        self.layout = self.view.cellview(self.index).layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell(design)
        self.text_colour = text_colour
        self.layers = {}

    def add_layer(self, key, fill, frame, hollow=False, width=1, pattern=None):
        number = len(self.layers) + 1
        self.layers[key] = self.layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{self.index + 1}"
        properties.name = key
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern if pattern is not None else (1 if hollow else 0)
        properties.width = width
        self.view.insert_layer(self.view.end_layers(), properties)

    def shapes(self, key):
        return self.top.shapes(self.layers[key])

    def text(self, string, x, y, halign=None, valign=db.Text.VAlignCenter):
        label = db.Text(string, db.Trans(db.Vector(x, y)))
        if halign is not None:
            label.halign = halign
        if valign is not None:
            label.valign = valign
        self.shapes("text").insert(label)

    # legend(LEFT, TOP, PIXEL, TITLE, ENTRIES): a title, then one swatch of a
    # layer and its text for each (layer, text), in rows of 22 pixels; a layer
    # of None leaves a line of text alone. Returns the last row's y.
    def legend(self, left, top, pixel, title, entries):
        swatch = round(12 * pixel)
        y = top
        self.text(title, left, y, valign=None)
        for key, string in entries:
            y -= round(22 * pixel)
            if key is not None:
                self.shapes(key).insert(db.Box(left, y, left + swatch, y + swatch))
            self.text(string, left + swatch + round(10 * pixel), y + swatch // 2)
        return y

    def save(self, path, width, frame):
        height = round(width * frame.height() / frame.width())
        self.view.set_config("default-font-size", "2")
        self.view.set_config("text-color", f"#{self.text_colour:06x}")
        self.view.set_config("text-lazy-rendering", "false")
        self.view.select_cell(self.top.cell_index(), self.index)
        self.view.max_hier()
        self.view.save_image_with_options(path, width, height, 0, 2, 0, frame.to_dtype(self.layout.dbu), False)
        return height
