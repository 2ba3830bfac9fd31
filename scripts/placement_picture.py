#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

BACKGROUND = "#ffffff"
INK = 0x202020
MACRO_FILL = 0x9a9a9a
MACRO_FRAME = 0x505050
CHANNEL_FRAME = 0x000000
REGION_FRAME = 0xd000d0
KEEPOUT_FRAME = 0x707070

# UNITS
# Records are matched ahead of their lane. The dividers and gates of
# u_clocks are drawn with the clock tree cells.
UNITS = [
    ("even_records", "even lane records", re.compile(r"u_lane_even\.u_state\.g_record\[(\d+)\]")),
    ("even_lane", "even lane pipeline", re.compile(r"u_lane_even\.")),
    ("odd_records", "odd lane records", re.compile(r"u_lane_odd\.u_state\.g_record\[(\d+)\]")),
    ("odd_lane", "odd lane pipeline", re.compile(r"u_lane_odd\.")),
    ("blocks", "block manager", re.compile(r"u_blocks\.")),
    ("drain", "drain", re.compile(r"u_drain\.")),
    ("pool", "pool", re.compile(r"u_pool\.")),
    ("ingest", "ingest", re.compile(r"u_ingest\.")),
    ("registers", "registers", re.compile(r"u_regs\.")),
    ("timestamp", "timestamp", re.compile(r"u_timestamp\.")),
    ("clock", "clock cells", re.compile(r"(?:clock_|u_clocks\.)")),
]
OTHER = "other"
COLOURS = {
    "even_records": [0x6baed6, 0x9ecae1, 0x4292c6, 0xc6dbef],
    "even_lane": [0x08306b],
    "odd_records": [0x74c476, 0xa1d99b, 0x41ab5d, 0xc7e9c0],
    "odd_lane": [0x00441b],
    "blocks": [0xf28e2b],
    "drain": [0xd62728],
    "pool": [0x7b3294],
    "ingest": [0x8c564b],
    "registers": [0x17becf],
    "timestamp": [0xe377c2],
    "clock": [0x000000],
    OTHER: [0xc8c8c8],
}
# Labels of a units file that match no unit above take these in turn.
SPARE_COLOURS = [0xbcbd22, 0x393b79, 0xff9896, 0x98df8a, 0xc5b0d5, 0xc49c94, 0xf7b6d2, 0xdbdb8d]

# Taps, fill and decaps carry no logic, so they are not drawn.
NOT_DRAWN = re.compile(r"sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap)\w*$")
# Nets wider than this (clocks, resets, scan enable) say nothing about the
# unit of a cell.
MAX_NET_PINS = 24
SPREAD_ROUNDS = 6


# DRAWING
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles), 0)
        self.styles.append((index, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, layer, left, bottom, right, top):
        self.cell.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, layer, x, y, string, height, align="left"):
        # The generator's glyphs are 0.7 um tall at unit magnification.
        region = self.generator.text(string, self.layout.dbu, height / 0.7)
        width = region.bbox().width() * self.layout.dbu
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[align]
        region.transform(db.DCplxTrans(1.0, 0, False, x + shift, y).to_itrans(self.layout.dbu))
        self.cell.shapes(layer).insert(region)

    def save(self, path, width, window):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, hollow, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@1" % self.layout.get_info(index).layer
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, window, False)
        return height


# DEF AND LEF
def section(text, name):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    for match in re.finditer(r"^\s*-\s+(.*?);", body, re.S | re.M):
        yield match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    cells = {}
    for statement in statements(section(text, "COMPONENTS")):
        fields = statement.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place:
            cells[unescape(fields[0])] = (fields[1], int(place.group(1)) / units,
                                          int(place.group(2)) / units, place.group(3))

    regions = []
    for statement in statements(section(text, "REGIONS")):
        name = statement.split()[0]
        points = [(int(x) / units, int(y) / units)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        boxes = [points[i] + points[i + 1] for i in range(0, len(points) - 1, 2)]
        regions.append((name, boxes))

    nets = []
    for statement in statements(section(text, "NETS")):
        connections = statement.split("+", 1)[0]
        members = [unescape(instance) for instance, _pin in
                   re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections) if instance != "PIN"]
        if 1 < len(members) <= MAX_NET_PINS:
            nets.append(members)
    return cells, regions, nets


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# UNIT OF EACH CELL
def unit_of(name):
    for key, _label, pattern in UNITS:
        match = pattern.match(name)
        if match:
            shade = int(match.group(1)) if match.groups() else 0
            return "%s:%d" % (key, shade % len(COLOURS[key]))
    return None


def read_units(path):
    units = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                sys.exit("placement_picture: %s line %d is not '<instance> <unit>'" % (path, number))
            units[fields[0]] = fields[1]
    return units


def block_prefix(names):
    # salida_agg64 holds the block as u_agg, so its instance names carry that
    # prefix ahead of the units.
    for name in names:
        match = re.match(r"^(.*)u_clocks\.u_gate_fab\.u_cell$", name)
        if match:
            return match.group(1)
    return ""


def assign_units(cells, nets, given):
    assigned = {}
    prefix = block_prefix(cells)
    for name in cells:
        if name in given:
            label = given[name]
            assigned[name] = unit_of(label + ".") or unit_of(label) or label
        else:
            assigned[name] = unit_of(name[len(prefix):] if name.startswith(prefix) else name)

    # Combinational cells and buffers have no unit in their names. Each takes
    # the unit that most of its neighbours on narrow nets have, spreading
    # outwards from the named registers a few rounds. Clock cells do not
    # vote, because a leaf net reaches registers and nothing else.
    neighbours = defaultdict(list)
    for members in nets:
        for member in members:
            if member in assigned and assigned[member] is None:
                neighbours[member].extend(members)
    for _round in range(SPREAD_ROUNDS):
        chosen = {}
        for name, around in neighbours.items():
            if assigned[name] is not None:
                continue
            votes = Counter(assigned.get(other) for other in around if other != name)
            votes.pop(None, None)
            for clock in [label for label in votes if label.startswith("clock:")]:
                del votes[clock]
            if votes:
                chosen[name] = votes.most_common(1)[0][0]
        if not chosen:
            break
        assigned.update(chosen)
    return {name: unit or "%s:0" % OTHER for name, unit in assigned.items()}


# PICTURE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", help="lines of '<instance> <unit>'")
    parser.add_argument("--regions", help="regions.txt of the floorplan, for a DEF without its regions")
    parser.add_argument("--caption", default="")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan) as source:
        plan = json.load(source)
    sizes = read_sizes(args.lef)
    cells, regions, nets = read_def(args.def_file)
    if args.regions:
        boxes = {}
        with open(args.regions) as source:
            for line in source:
                fields = line.split()
                if len(fields) != 6:
                    sys.exit("placement_picture: unparsed line in %s: %s" % (args.regions, line.strip()))
                boxes.setdefault(fields[0], []).append(tuple(float(value) for value in fields[2:]))
        regions = list(boxes.items())
    macro_master = plan["macro"]["master"]
    cells = {name: cell for name, cell in cells.items()
             if cell[0] != macro_master and not NOT_DRAWN.match(cell[0])}
    missing = sorted({cell[0] for cell in cells.values() if cell[0] not in sizes})
    if missing:
        sys.exit("placement_picture: no LEF size for %s" % ", ".join(missing[:5]))
    given = read_units(args.units) if args.units else {}
    units = assign_units(cells, nets, given)

    canvas = Canvas()
    die_width = plan["die"]["width"]
    die_height = plan["die"]["height"]
    core = plan["core"]
    text_height = die_height / 75

    # Layers are created bottom to top.
    core_layer = canvas.layer(0xf4f4f4, 0x000000)
    keepout_layer = canvas.layer(0xe0e0e0, KEEPOUT_FRAME)
    extra = [label for label in dict.fromkeys(units.values()) if ":" not in label]
    keys = [key for key, _label, _pattern in UNITS] + [OTHER]
    unit_layers = {}
    for key in keys:
        for shade, colour in enumerate(COLOURS[key]):
            unit_layers["%s:%d" % (key, shade)] = canvas.layer(colour)
    for number, label in enumerate(extra):
        unit_layers[label] = canvas.layer(SPARE_COLOURS[number % len(SPARE_COLOURS)])
    macro_layer = canvas.layer(MACRO_FILL, MACRO_FRAME)
    channel_layer = canvas.layer(CHANNEL_FRAME, hollow=True, width=2)
    region_layer = canvas.layer(REGION_FRAME, hollow=True, width=3)
    label_layer = canvas.layer(0xffffff)
    ink_layer = canvas.layer(INK)
    region_ink_layer = canvas.layer(REGION_FRAME)

    # Outline
    canvas.box(core_layer, core["x"], core["y"], core["x"] + core["width"], core["y"] + core["height"])
    keepout = plan["keepout"]
    canvas.box(keepout_layer, max(keepout["x"], core["x"]), max(keepout["y"], core["y"]),
               keepout["x"] + keepout["width"], keepout["y"] + keepout["height"])
    canvas.text(ink_layer, keepout["x"] + keepout["width"] / 2, keepout["height"] / 2,
                "keep-out", text_height, "centre")

    # Standard cells
    for name, (master, x, y, orientation) in cells.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        canvas.box(unit_layers[units[name]], x, y, x + width, y + height)

    # Macros and channels
    macro = plan["macro"]
    for placed in plan["macros"]:
        canvas.box(macro_layer, placed["x"], placed["y"],
                   placed["x"] + macro["width"], placed["y"] + macro["height"])
        canvas.text(ink_layer, placed["x"] + macro["width"] / 2, placed["y"] + macro["height"] / 2,
                    "pair %d %s" % (placed["pair"], placed["half"]), text_height, "centre")
    field = plan["macro_field"]
    for channel in plan["channels"]:
        canvas.box(channel_layer, field["west"], channel["y"], field["east"], channel["y"] + channel["height"])
        label_x = field["west"] + text_height / 2
        label_y = channel["y"] + (channel["height"] - text_height) / 2
        label_width = len(channel["name"]) * text_height * 0.86
        canvas.box(label_layer, label_x - text_height * 0.3, label_y - text_height * 0.3,
                   label_x + label_width, label_y + text_height * 1.3)
        canvas.text(ink_layer, label_x, label_y, channel["name"], text_height)

    # Placement regions
    for name, boxes in regions:
        for box in boxes:
            canvas.box(region_layer, *box)
        largest = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        canvas.text(region_ink_layer, largest[2] - text_height / 2, largest[3] - text_height * 1.5, name,
                    text_height, "right")

    # Legend
    counts = Counter(label.split(":")[0] for label in units.values())
    labels = {key: label for key, label, _pattern in UNITS}
    labels[OTHER] = "other"
    entries = [(labels[key], [unit_layers["%s:%d" % (key, shade)] for shade in range(len(COLOURS[key]))],
                counts[key]) for key in keys]
    entries += [(label, [unit_layers[label]], counts[label]) for label in extra]
    entries = [entry for entry in entries if entry[2]]
    entries.append(("macros", [macro_layer], len(plan["macros"])))
    legend_x = die_width + text_height * 2
    row = text_height * 1.9
    swatch = text_height * 1.2
    legend_y = core["y"] + core["height"] - row
    canvas.text(ink_layer, legend_x, legend_y, "Cells by unit", text_height * 1.1)
    for number, (label, layers, count) in enumerate(entries, 1):
        y = legend_y - number * row
        for shade, layer in enumerate(layers):
            step = swatch / len(layers)
            canvas.box(layer, legend_x + shade * step, y, legend_x + (shade + 1) * step, y + swatch)
        canvas.text(ink_layer, legend_x + swatch * 1.6, y + 0.1 * swatch, "%s (%d)" % (label, count),
                    text_height)
    y = legend_y - (len(entries) + 1) * row
    canvas.box(channel_layer, legend_x, y, legend_x + swatch, y + swatch)
    canvas.text(ink_layer, legend_x + swatch * 1.6, y + 0.1 * swatch, "macro channel", text_height)
    y -= row
    canvas.box(region_layer, legend_x, y, legend_x + swatch, y + swatch)
    region_note = "placement region" if regions else "placement region (none)"
    canvas.text(ink_layer, legend_x + swatch * 1.6, y + 0.1 * swatch, region_note, text_height)
    y -= row * 1.5
    for line in ("Unnamed cells take the unit", "of their neighbours on nets", "of %d pins or fewer."
                 % MAX_NET_PINS):
        canvas.text(ink_layer, legend_x, y, line, text_height * 0.85)
        y -= row * 0.8

    # Caption
    if args.caption:
        canvas.text(ink_layer, core["x"], die_height + text_height, args.caption, text_height * 1.2)

    window = db.DBox(-text_height, -text_height, legend_x + text_height * 27, die_height + text_height * 3)
    height = canvas.save(args.out, args.width, window)
    print("placement_picture: %d cells, %d regions, wrote %s, %d x %d pixels"
          % (len(cells), len(regions), args.out, args.width, height))


if __name__ == "__main__":
    main()
