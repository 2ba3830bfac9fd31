#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import Counter

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
STATUSES = ("pass", "FAIL", "info")
FIGURES = ("skew", "insertion", "earliest", "region-earliest", "region-latest", "port-earliest",
           "port-mean", "port-latest", "crossing", "levels", "level-sinks", "no-region-driver",
           "unknown-region", "clock-cells", "clock-area", "record-gate-load", "record-gates",
           "record-gate-copies")
TABLES = ("outline", "pins", "clocks", "ports")
ROW_HEIGHT = 2.72
EDGE_NAMES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}

# PIN GROUPS
# Every signal pin must fall in exactly one group, and every group must have
# pins, so a renamed or added port stops the table.
PIN_GROUPS = [
    ("``ing_*``", ["ing_*"]),
    ("``axis_*``", ["axis_*"]),
    ("``ahb_*``", ["ahb_*"]),
    ("``clk_core``", ["clk_core"]),
    ("``clk_ts``, ``rst_n``, ``ts_rst_n``, ``div_sync``, ``scan_*``",
     ["clk_ts", "rst_n", "ts_rst_n", "div_sync", "scan_*"]),
]
SUPPLY_PINS = ("VDD", "VSS")

# INTERFACES
# Budgets come from the constraints, which both levels share.
INTERFACES = [
    ("``ing_*``", "west", "clk_smp", "45% of 53.333 ns", "ingest"),
    ("``axis_*``", "east", "clk_core", "55% of 13.333 ns", "axi"),
    ("``ahb_*``", "north", "clk_fab", "40% of 26.667 ns", "ahb"),
    ("``div_sync``", "south", "clk_core", "50% of 13.333 ns", "as clk_core"),
    ("``scan_in``, ``scan_out``", "south", "clk_core", "30% of 40 ns (shift)", "as clk_core"),
    ("``rst_n``, ``ts_rst_n``", "south", "none", "asynchronous", None),
]
CROSSINGS = ("clk_core>clk_fab", "clk_core>clk_smp", "clk_fab>clk_core", "clk_smp>clk_core")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable("%s: not a number: %s" % (where, text))
    if not math.isfinite(value):
        raise Unreadable("%s: not a finite number: %s" % (where, text))
    return value


def um(value, digits=2):
    return "{:,.{}f}".format(value, digits)


def table(header, rows):
    lines = []
    for row in [header] + rows:
        lines.append([cell.split("\n") for cell in row])
    widths = [max(len(part) for row in lines for part in row[column]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for index, row in enumerate(lines):
        height = max(len(cell) for cell in row)
        for part in range(height):
            cells = [cell[part] if part < len(cell) else "" for cell in row]
            text.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        if index == 0:
            text.append(rule)
    text.append(rule)
    return "\n".join(text)


# FINAL DEF
# Only the header, rows, pins and blockages are read. They come before the
# nets, so the read stops at the end of the blockages.
def read_def(path, design):
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % path)
    layout = {"rows": [], "pins": {}, "blockages": [], "die": None, "units": None, "design": None}
    section = None
    pin = None
    declared = {}
    with open(path) as text:
        for number_, line in enumerate(text, 1):
            where = "%s line %d" % (path, number_)
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", stripped)
                    if not match:
                        raise Unreadable("%s: can't read %s" % (where, stripped))
                    layout["units"] = int(match.group(1))
                elif words[0] == "DIEAREA":
                    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", stripped)
                    if not match:
                        raise Unreadable("%s: can't read %s" % (where, stripped))
                    layout["die"] = [int(value) for value in match.groups()]
                elif words[0] == "ROW":
                    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", stripped)
                    if not match:
                        raise Unreadable("%s: can't read %s" % (where, stripped))
                    layout["rows"].append([int(value) for value in match.groups()])
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END":
                if words[1] == "BLOCKAGES":
                    section = "done"
                    break
                section = None
                continue
            if section == "PINS":
                match = re.match(r"- (\S+) \+ NET \S+ (.*)$", stripped)
                if match:
                    pin = {"name": match.group(1), "special": "+ SPECIAL" in match.group(2),
                           "shapes": [], "place": None}
                    if pin["name"] in layout["pins"]:
                        raise Unreadable("%s: pin %s given twice" % (where, pin["name"]))
                    layout["pins"][pin["name"]] = pin
                    continue
                if pin is None:
                    raise Unreadable("%s: can't read %s" % (where, stripped))
                if stripped == "+ PORT":
                    continue
                match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", stripped)
                if match:
                    pin["shapes"].append([match.group(1)] + [int(value) for value in match.groups()[1:]])
                    continue
                match = re.match(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$", stripped)
                if match:
                    if match.group(3) != "N":
                        raise Unreadable("%s: pin %s has orientation %s" % (where, pin["name"], match.group(3)))
                    pin["place"] = (int(match.group(1)), int(match.group(2)))
                    continue
                raise Unreadable("%s: can't read %s" % (where, stripped))
            if section == "BLOCKAGES":
                match = re.match(r"- (LAYER \S+|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$",
                                 stripped)
                if not match:
                    raise Unreadable("%s: can't read %s" % (where, stripped))
                layout["blockages"].append([match.group(1)] + [int(value) for value in match.groups()[1:]])
    if section != "done":
        raise Unreadable("%s: no complete PINS and BLOCKAGES sections" % path)
    for name in ("design", "units", "die"):
        if layout[name] is None:
            raise Unreadable("%s: no %s line" % (path, name.upper()))
    if layout["design"] != design:
        raise Unreadable("%s holds design %s, not %s" % (path, layout["design"], design))
    if not layout["rows"]:
        raise Unreadable("%s: no rows" % path)
    if len(layout["pins"]) != declared["PINS"]:
        raise Unreadable("%s: read %d pins of %d" % (path, len(layout["pins"]), declared["PINS"]))
    if len(layout["blockages"]) != declared["BLOCKAGES"]:
        raise Unreadable("%s: read %d blockages of %d" % (path, len(layout["blockages"]), declared["BLOCKAGES"]))
    for pin in layout["pins"].values():
        if pin["place"] is None or not pin["shapes"]:
            raise Unreadable("%s: pin %s has no place or shape" % (path, pin["name"]))
    return layout


def read_floorplan(path):
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % path)
    try:
        with open(path) as text:
            plan = json.load(text)
        die = (number(plan["die"]["width"], path), number(plan["die"]["height"], path))
        core = [number(plan["core"][key], path) for key in ("x", "y", "width", "height")]
        keepout = [number(plan["keepout"][key], path) for key in ("x", "y", "width", "height")]
        clock_pin = (plan["clock_pin"]["name"], number(plan["clock_pin"]["x"], path))
        field_east = number(plan["macro_field"]["east"], path)
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable("%s: can't read the outline (%s)" % (path, error))
    return {"die": die, "core": core, "keepout": keepout, "clock_pin": clock_pin, "field_east": field_east}


def agree(name, left, right, path):
    if abs(left - right) > 0.005:
        raise Unreadable("%s: %s is %.3f in the final DEF and %.3f in the floorplan" % (path, name, left, right))


# OUTLINE
def outline_table(design, layout, plan, def_path):
    scale = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    if (x0, y0) != (0, 0):
        raise Unreadable("%s: the die does not start at the origin" % def_path)
    width, height = x1 / scale, y1 / scale
    agree("the die width", width, plan["die"][0], def_path)
    agree("the die height", height, plan["die"][1], def_path)

    # The keep-out must block placement and every layer alike.
    shapes = {(x0, y0, x1, y1) for _, x0, y0, x1, y1 in layout["blockages"]}
    kinds = [kind for kind, *_ in layout["blockages"]]
    if len(shapes) != 1 or "PLACEMENT" not in kinds or len(kinds) < 2:
        raise Unreadable("%s: the blockages are not one keep-out on placement and every layer" % def_path)
    kx0, ky0, kx1, ky1 = shapes.pop()
    if (kx0, ky0) != (0, 0):
        raise Unreadable("%s: the keep-out is not at the south-west corner" % def_path)
    agree("the keep-out width", kx1 / scale, plan["keepout"][2], def_path)
    agree("the keep-out height", ky1 / scale, plan["keepout"][3], def_path)

    # Rows east of the macro field end on a line of equal Manhattan distance
    # from clk_core, so their farthest corner gives the cell reach.
    clock_x = pin_centre(layout["pins"][plan["clock_pin"][0]], scale)[0]
    reach = 0.0
    for x, y, count, step in layout["rows"]:
        east = (x + count * step) / scale
        if east > plan["field_east"] + 1.0:
            reach = max(reach, east - clock_x + y / scale + ROW_HEIGHT)
    if reach == 0.0:
        raise Unreadable("%s: no row east of the macro field" % def_path)

    core_x, core_y, core_width, core_height = plan["core"]
    rows = [
        ["Die", "%s x %s um" % (um(width, 1), um(height, 1))],
        ["Core", "%s x %s um, from (%s, %s)" % (um(core_width), um(core_height), um(core_x), um(core_y))],
        ["Keep-out, south-west corner", "%s x %s um" % (um(kx1 / scale), um(ky1 / scale))],
        ["Rows east of the macro field", "end %s um from ``clk_core``" % um(reach, 0)],
    ]
    return table(["Item", "``%s``" % design], rows)


# PINS
def pin_box(pin, scale):
    _, x0, y0, x1, y1 = pin["shapes"][0]
    x, y = pin["place"]
    return (x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale


def pin_centre(pin, scale):
    x0, y0, x1, y1 = pin_box(pin, scale)
    return (x0 + x1) / 2, (y0 + y1) / 2


def pin_edge(pin, scale, width, height, path):
    x0, y0, x1, y1 = pin_box(pin, scale)
    edges = [edge for edge, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                         ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    if len(edges) != 1:
        raise Unreadable("%s: pin %s touches %s of the die edge" % (path, pin["name"], edges or "none"))
    return edges[0]


def supply_row(layout, scale, path):
    widths = set()
    pitches = set()
    layers = set()
    for name in SUPPLY_PINS:
        pin = layout["pins"].get(name)
        if pin is None or not pin["special"]:
            raise Unreadable("%s: no supply pin %s" % (path, name))
        spans = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if x1 - x0 <= y1 - y0:
                raise Unreadable("%s: a %s shape is not a horizontal strap" % (path, name))
            layers.add(layer)
            widths.add((y1 - y0) / scale)
            spans.add((y0 + y1) / 2 / scale)
        positions = sorted(spans)
        steps = Counter(round(upper - lower, 3) for lower, upper in zip(positions, positions[1:]))
        if not steps:
            raise Unreadable("%s: %s has a single strap" % (path, name))
        pitch = min(steps)
        if any(abs(step / pitch - round(step / pitch)) > 1e-6 for step in steps):
            raise Unreadable("%s: the %s straps are not on one pitch" % (path, name))
        pitches.add(pitch)
    if len(widths) != 1 or len(pitches) != 1 or len(layers) != 1:
        raise Unreadable("%s: the supply straps differ in layer, width or pitch" % path)
    return ["``VDD``, ``VSS``", "top", layers.pop(),
            "horizontal straps, %s um wide, %s um pitch" % (um(widths.pop(), 1), um(pitches.pop(), 1))]


def pins_table(design, layout, plan, path):
    scale = layout["units"]
    width, height = layout["die"][2] / scale, layout["die"][3] / scale
    signals = [pin for pin in layout["pins"].values() if not pin["special"]]
    grouped = {label: [] for label, _ in PIN_GROUPS}
    for pin in signals:
        if len(pin["shapes"]) != 1:
            raise Unreadable("%s: pin %s has %d shapes" % (path, pin["name"], len(pin["shapes"])))
        labels = [label for label, patterns in PIN_GROUPS
                  if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
        if len(labels) != 1:
            raise Unreadable("%s: pin %s falls in %d groups" % (path, pin["name"], len(labels)))
        grouped[labels[0]].append(pin)

    rows = []
    for label, _ in PIN_GROUPS:
        pins = grouped[label]
        if not pins:
            raise Unreadable("%s: no pin of %s" % (path, label.replace("\n", " ")))
        edges = {pin_edge(pin, scale, width, height, path) for pin in pins}
        layers = {pin["shapes"][0][0] for pin in pins}
        if len(edges) != 1 or len(layers) != 1:
            raise Unreadable("%s: the pins of %s lie on %s, layers %s"
                             % (path, label.replace("\n", " "), sorted(edges), sorted(layers)))
        edge = edges.pop()
        along = 1 if edge in ("west", "east") else 0
        axis = "y" if along else "x"
        places = sorted(pin_centre(pin, scale)[along] for pin in pins)
        if len(pins) == 1:
            place = "%s %s" % (axis, um(places[0]))
        else:
            place = "%s %s to %s" % (axis, um(places[0]), um(places[-1]))
        rows.append([label, edge, layers.pop(), place])

    clock_x = pin_centre(layout["pins"][plan["clock_pin"][0]], scale)[0]
    agree("the clk_core pin", clock_x, plan["clock_pin"][1], path)
    rows.append(supply_row(layout, scale, path))
    return table(["``%s`` ports" % design, "Edge", "Layer", "Place (um from the die's south-west corner)"], rows)


# CLOCK REPORT
# Lines read MODE CORNER FIGURE CLOCK VALUE LIMIT RESULT. Every line must
# read, including figures that no table shows.
def read_clock_results(folder):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, "%s.%s.txt" % (mode, corner))
            if not os.path.isfile(path):
                raise Unreadable("missing %s" % path)
            lines = 0
            with open(path) as text:
                for index, line in enumerate(text, 1):
                    if not line.strip():
                        continue
                    where = "%s line %d" % (path, index)
                    fields = line.split()
                    if len(fields) != 7:
                        raise Unreadable("%s: %d fields, not 7: %s" % (where, len(fields), line.rstrip()))
                    line_mode, line_corner, figure, clock, value, limit, status = fields
                    if (line_mode, line_corner) != (mode, corner):
                        raise Unreadable("%s: a %s %s line in the %s %s results" % (where, line_mode, line_corner,
                                                                                    mode, corner))
                    if figure not in FIGURES or status not in STATUSES:
                        raise Unreadable("%s: unknown figure or result: %s" % (where, line.rstrip()))
                    if (limit == "-") != (status == "info"):
                        raise Unreadable("%s: a limit goes with pass or FAIL, and none with info" % where)
                    if value == "-" and figure == "levels" and status == "FAIL":
                        continue
                    parsed = number(value, where)
                    if limit != "-":
                        number(limit, where)
                    key = (mode, corner, figure, clock)
                    if key in figures:
                        raise Unreadable("%s: %s %s given twice" % (where, figure, clock))
                    figures[key] = parsed
                    lines += 1
            if not lines:
                raise Unreadable("%s holds no results" % path)
    return figures


def figure(figures, folder, mode, corner, name, clock):
    key = (mode, corner, name, clock)
    if key not in figures:
        raise Unreadable("%s: no %s %s line for %s in %s.%s.txt" % (folder, name, clock, mode, mode, corner))
    return figures[key]


def clocks_table(design, figures, folder):
    rows = []
    for label, clock in (("clk_core registers", "clk_core"), ("clk_fab registers", "clk_fab"),
                         ("clk_smp registers", "clk_smp"), ("clk_ts registers (from clk_ts)", "clk_ts")):
        cells = [label]
        for corner in CORNERS:
            earliest = figure(figures, folder, "func", corner, "earliest", clock)
            latest = figure(figures, folder, "func", corner, "insertion", clock)
            cells.append("%.3f to %.3f ns" % (earliest, latest))
        rows.append(cells)
    cells = ["Worst crossing difference"]
    for corner in CORNERS:
        cells.append("%.3f ns" % max(figure(figures, folder, "func", corner, "crossing", crossing)
                                     for crossing in CROSSINGS))
    rows.append(cells)
    rows.append(["Skew in shift, every register"]
                + ["%.3f ns" % figure(figures, folder, "shift", corner, "skew", "clk_core") for corner in CORNERS])
    return table(["``%s`` latency" % design, "Slow corner", "Fast corner"], rows)


def ports_table(design, figures, folder):
    rows = []
    for ports, side, clock, budget, interface in INTERFACES:
        cells = [ports, side, clock, budget]
        if interface is None:
            cells += ["", ""]
        elif interface.startswith("as "):
            cells += [interface, ""]
        else:
            for corner in CORNERS:
                values = [figure(figures, folder, "func", corner, "port-" + end, "%s:%s" % (interface, clock))
                          for end in ("earliest", "mean", "latest")]
                cells.append(" / ".join("%.3f" % value for value in values))
        rows.append(cells)
    return table(["``%s`` ports" % design, "Side", "Clock", "Budget", "Port registers, slow",
                  "Port registers, fast"], rows)


def main():
    parser = argparse.ArgumentParser(description="Integration tables of one level, read from its build.")
    parser.add_argument("--flow", required=True, help="the level's flow folder, such as build/salida_agg64/flow")
    parser.add_argument("--design", required=True, help="the level's top, such as salida_agg64")
    parser.add_argument("--table", choices=TABLES, action="append",
                        help="print only this table (may be repeated)")
    args = parser.parse_args()

    # Every table is made before any is printed, so a missing figure never
    # leaves a partial table behind.
    chosen = args.table or list(TABLES)
    def_path = os.path.join(args.flow, "final", args.design + ".def")
    clock_folder = os.path.join(args.flow, "reports", "clock")
    try:
        plan = read_floorplan(os.path.join(args.flow, "floorplan.json"))
        layout = read_def(def_path, args.design)
        figures = read_clock_results(clock_folder)
        made = {
            "outline": lambda: outline_table(args.design, layout, plan, def_path),
            "pins": lambda: pins_table(args.design, layout, plan, def_path),
            "clocks": lambda: clocks_table(args.design, figures, clock_folder),
            "ports": lambda: ports_table(args.design, figures, clock_folder),
        }
        output = []
        for name in chosen:
            output.append(".. %s %s, from %s\n\n%s\n" % (args.design, name, args.flow, made[name]()))
    except Unreadable as error:
        sys.exit("integration_tables: %s" % error)
    print("\n".join(output), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
