#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

import channels as channel_budget

# TARGETS
UTILIZATION = 0.45
KEEPOUT_WIDTH_SHARE = 0.20
KEEPOUT_HEIGHT_SHARE = 0.25
REPAIR_SHARE = 0.15             # clock tree, repair and port buffers over scanned cells

# LEVEL SETTINGS
# Each level's settings file can set these. Without them the figures are
# those of salida_agg.
def setting(name, default):
    value = os.environ.get(name, "")
    return default if value == "" else value


# OUTLINE
# salida_agg's was fixed at RTL freeze: the 3:2 die that 45% utilization gave
# at 64 channels. A level whose outline is not yet frozen sets DIE_WIDTH and
# DIE_HEIGHT to "derive", and gets the 3:2 die of 45% utilization from its
# synthesized netlist.
DIE_WIDTH = setting("DIE_WIDTH", 3273.0)
DIE_HEIGHT = setting("DIE_HEIGHT", 2182.0)
ASPECT = 1.5

# CLOCK REACH
# Manhattan distance from the clk_core pin. Every clock sink stays within the
# limit, and standard cells within the smaller cell reach, which the clock
# budget in the specification allows with a tap and one leaf level.
REACH_LIMIT = float(setting("CLOCK_REACH_LIMIT", 4100.0))
CELL_REACH = float(setting("CELL_REACH", 3100.0))
CLOCK_PIN_OFFSET = 60.0         # clk_core east of the keep-out edge
CLOCK_PINS = ["clk0", "clk1"]

# MACRO FIELD
# The field stands just east of the keep-out, so its clock pins and read
# registers stay within the cell reach. The column gap is at least that of
# release 1.3, wider where the gap budget needs it.
FIELD_KEEPOUT_GAP = float(setting("FIELD_KEEPOUT_GAP", 390.0))
COLUMN_GAP = 80.0
EDGE_MARGIN = 60.0
# With a channel target, the read and write channels are sized to that share
# of their tracks and the top margin takes the rest of the core height, so
# the field stays near the clk_core pin. Without one, the channels share the
# whole height.
CHANNEL_TARGET = setting("CHANNEL_TARGET", None)
READ_REGISTERS = setting("READ_REGISTERS", "east")
MIRROR_EAST = setting("MACRO_EAST_MIRROR", "0") == "1"
# With the pins of release 1.0's table the ranges below only describe where
# that release put them. Placed by side, the AHB pins stay over the west
# region.
PIN_PLACEMENT = setting("PIN_PLACEMENT", "table")
ROW_ORIENTATION = channel_budget.ROW_ORIENTATION
HALVES = channel_budget.HALVES
# Columns of SRAMs routed cleanly with each top edge this far above a
# multiple of the grid pitch, so every macro row is lifted onto it.
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8
MACRO_HALO = 5.0

# ROW GRID
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CORE_SPACE = 10.0
TAP_DISTANCE = 14.0
TAP_AREA = 0.46 * 2.72

# PINS
PIN_SPAN_INGEST = 600.0
PIN_SPAN_CONTROL = 160.0
PIN_SPAN_STREAM = 500.0
PIN_GAP_KEEPOUT = 20.0


def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            match = re.search(r"\barea\s*:\s*([\d.]+)", text[start:end])
            if match:
                areas.setdefault(name, float(match.group(1)))
    return areas


def macro_size(lef_path, master):
    with open(lef_path) as source:
        text = source.read()
    match = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(master), re.escape(master)), text, re.S)
    if not match:
        sys.exit("floorplan: macro %s not found in %s" % (master, lef_path))
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name in CLOCK_PINS:
        pin = re.search(r"PIN\s+%s\b.*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)" % name, body, re.S)
        if not pin:
            sys.exit("floorplan: no pin %s on %s" % (name, master))
        x0, y0, x1, y1 = (float(value) for value in pin.groups())
        pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


oriented = channel_budget.oriented_point


def netlist_masters(path):
    counts = {}
    cell_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as source:
        for line in source:
            match = cell_line.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master):
    match = re.match(r"(sky130_fd_sc_hd__)(e?df\w+)$", master)
    if not match:
        return None
    return match.group(1) + "s" + match.group(2)


def snap_down(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def snap_up(value, pitch, origin=0.0):
    return origin + math.ceil((value - origin) / pitch - 1e-9) * pitch


def lift_to_top_edge_grid(bottom, height):
    top = bottom + height
    steps = math.ceil((top - TOP_EDGE_OFFSET) / TOP_EDGE_PITCH - 1e-9)
    return steps * TOP_EDGE_PITCH + TOP_EDGE_OFFSET - height


def outline(width, height):
    core_x = snap_up(CORE_SPACE, SITE_WIDTH)
    core_y = snap_up(CORE_SPACE, ROW_HEIGHT)
    core = {
        "x": core_x,
        "y": core_y,
        "width": snap_down(width - CORE_SPACE - core_x, SITE_WIDTH),
        "height": snap_down(height - CORE_SPACE - core_y, ROW_HEIGHT),
    }
    keepout = {
        "x": 0.0,
        "y": 0.0,
        "width": snap_up(KEEPOUT_WIDTH_SHARE * width, SITE_WIDTH, core_x),
        "height": snap_up(KEEPOUT_HEIGHT_SHARE * height, ROW_HEIGHT, core_y),
    }
    return core, keepout


def channel_heights(budget, available, per_um):
    # The nets between the west units and the drain are sized into the write
    # channel, where the budget puts them first. The margins keep EDGE_MARGIN
    # unless their own macro pins need more, because the router does not use
    # them for through traffic. The rest of the core height goes to the read
    # and write channels in proportion to their nets, so all three are planned
    # at the same share of their tracks, and that share is at or under the
    # limit exactly when the budget fits. With a channel target they get the
    # height of that share only.
    names = channel_budget.CHANNELS
    edges = budget["pin_edges"]
    band = {name: channel_budget.PIN_ACCESS_BAND * edges[name] for name in names}
    nets = {name: sum(budget["fixed"][name].values()) for name in names}
    nets["write"] += sum(budget["shared"].values())
    heights = {}
    for name in names:
        if name.startswith("margin"):
            tracks = math.ceil(nets[name] / channel_budget.PLAN_LIMIT)
            heights[name] = max(EDGE_MARGIN, band[name] + (tracks + 1) / per_um)
    shared = [name for name in names if name not in heights]
    needed = sum(heights.values()) + sum(band[name] + math.ceil(nets[name] / channel_budget.PLAN_LIMIT) / per_um
                                         for name in shared)
    room = available - sum(heights.values()) - sum(band[name] for name in shared)
    total = sum(nets[name] for name in shared)
    if CHANNEL_TARGET is not None:
        room = min(room, sum(math.ceil(nets[name] / float(CHANNEL_TARGET)) for name in shared) / per_um)
    for name in shared:
        heights[name] = band[name] + max(room, 0.0) * nets[name] / total
    return heights, needed


def macro_rows(core, keepout, macro_width, macro_height, gaps_below, columns, column_gap):
    # Columns start just east of the keep-out, rows stack from the south edge
    # with their channel below each.
    column_x = [snap_up(keepout["width"] + FIELD_KEEPOUT_GAP, SITE_WIDTH, core["x"])]
    while len(column_x) < columns:
        column_x.append(snap_up(column_x[-1] + macro_width + column_gap, SITE_WIDTH, core["x"]))
    rows = []
    floor = core["y"]
    for row, gap in enumerate(gaps_below):
        bottom = round(lift_to_top_edge_grid(floor + gap, macro_height), 3)
        rows.append({"row": row, "y": bottom, "orientation": ROW_ORIENTATION[row],
                     "channel_below": round(bottom - floor, 3)})
        floor = bottom + macro_height
    return column_x, rows, floor


def count_taps(core, keepout, macro_spans, macro_width, macro_height, column_gap):
    # Taps alternate between even and odd rows, so each row holds one tap for
    # every two tap distances of its free length.
    column_x, rows, _ = macro_spans
    core_right = core["x"] + core["width"]
    row_count = int(round(core["height"] / ROW_HEIGHT))
    taps = 0
    for index in range(row_count):
        y = core["y"] + index * ROW_HEIGHT
        start = keepout["width"] if y < keepout["height"] else core["x"]
        pieces = [core_right - start]
        beside_macros = any(row["y"] - MACRO_HALO < y + ROW_HEIGHT and y < row["y"] + macro_height + MACRO_HALO
                            for row in rows)
        if beside_macros:
            pieces = ([column_x[0] - MACRO_HALO - start] + [column_gap - 2 * MACRO_HALO] * (len(column_x) - 1)
                      + [core_right - (column_x[-1] + macro_width + MACRO_HALO)])
        taps += sum(math.ceil(max(piece, 0.0) / (2 * TAP_DISTANCE)) for piece in pieces)
    return taps


def build(args):
    areas = liberty_areas(args.liberty)
    masters = netlist_masters(args.netlist)
    macro_width, macro_height, macro_pins = macro_size(args.macro_lef, args.macro)

    # MEASURED AREAS
    macro_count = masters.get(args.macro, 0)
    if macro_count == 0 or macro_count % len(ROW_ORIENTATION):
        sys.exit("floorplan: %d instances of %s do not fill %d rows" % (macro_count, args.macro, len(ROW_ORIENTATION)))
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    missing = set()
    for master, count in masters.items():
        if master == args.macro:
            continue
        if master not in areas:
            missing.add(master)
            continue
        cell_area += count * areas[master]
        twin = scan_twin(master)
        if twin:
            if twin not in areas:
                sys.exit("floorplan: no scan twin %s for %s" % (twin, master))
            scan_area += count * (areas[twin] - areas[master])
            flops += count
    if missing:
        sys.exit("floorplan: no Liberty area for %s" % ", ".join(sorted(missing)))
    macro_area = macro_count * macro_width * macro_height
    repair_area = REPAIR_SHARE * (cell_area + scan_area)

    # CHANNEL BUDGET
    design = channel_budget.Design(args.netlist, args.liberty, args.macro_lef, args.macro, None, MIRROR_EAST)
    budget = channel_budget.budget(design)
    adjustments = channel_budget.layer_adjustments(args.config)
    per_um = channel_budget.tracks_per_um(adjustments)
    gap_per_um = channel_budget.gap_tracks_per_um(adjustments,
                                                  channel_budget.config_value(args.config, "PDN_MET4_WIDTH"),
                                                  channel_budget.config_value(args.config, "PDN_MET4_PITCH"))
    column_gap = max(COLUMN_GAP, snap_up(channel_budget.gap_width_needed(budget, gap_per_um), SITE_WIDTH))

    # OUTLINE
    # A derived outline starts from the estimate of the placed area and is
    # scaled until its utilization settles, since the taps follow the rows.
    derive = "derive" in (DIE_WIDTH, DIE_HEIGHT)
    if derive:
        estimate = (1 + REPAIR_SHARE) * (cell_area + scan_area) + macro_area
        height = 2.0 * round(math.sqrt(estimate / UTILIZATION / ASPECT) / 2)
    else:
        width, height = float(DIE_WIDTH), float(DIE_HEIGHT)
    tried = set()
    while True:
        if derive:
            width = ASPECT * height
        core, keepout = outline(width, height)

        # Each row is lifted by up to one grid pitch, which the top margin pays
        # for, so the lifts of a first share-out are held back from the next.
        lift_reserve = 0.0
        for _ in range(4):
            available = core["height"] - len(ROW_ORIENTATION) * macro_height - lift_reserve
            planned, needed = channel_heights(budget, available, per_um)
            gaps_below = [planned[name] for name in channel_budget.CHANNELS[:len(ROW_ORIENTATION)]]
            _, lifted_rows, lifted_floor = macro_rows(core, keepout, macro_width, macro_height, gaps_below,
                                                      design.columns, column_gap)
            lifts = lifted_floor - (core["y"] + sum(gaps_below) + len(ROW_ORIENTATION) * macro_height)
            if lifts <= lift_reserve + 1e-6:
                break
            lift_reserve = lifts
        macro_spans = macro_rows(core, keepout, macro_width, macro_height, gaps_below, design.columns, column_gap)
        tap_area = count_taps(core, keepout, macro_spans, macro_width, macro_height, column_gap) * TAP_AREA
        placed_area = cell_area + scan_area + repair_area + tap_area
        keepout_core = (keepout["width"] - core["x"]) * (keepout["height"] - core["y"])
        core_area = core["width"] * core["height"]
        utilization = (placed_area + macro_area) / (core_area - keepout_core)
        if not derive:
            break
        tried.add(height)
        scaled = 2.0 * round(height * math.sqrt(utilization / UTILIZATION) / 2)
        if scaled in tried:
            break
        height = scaled

    # MACRO FIELD
    core_top = core["y"] + core["height"]
    column_x, rows, floor = macro_spans
    top_margin = core_top - floor
    problems = []
    if needed > available:
        problems.append("the channels need %.1f um at %d%% of their tracks, the core leaves %.1f um"
                        % (needed, round(100 * channel_budget.PLAN_LIMIT), available))
    if top_margin < EDGE_MARGIN:
        problems.append("macro column does not fit: top margin %.2f um under %.1f um" % (top_margin, EDGE_MARGIN))
    if column_x[0] < keepout["width"] + 100.0:
        problems.append("macro field reaches the keep-out")

    # MACROS
    placed = []
    for (pair, half), (row, column, orientation) in sorted(design.slots.items(),
                                                           key=lambda item: (item[0][0], HALVES.index(item[0][1]))):
        placed.append((pair, half, column_x[column], rows[row]["y"], orientation))
    macros = [{"pair": pair, "half": half, "x": round(x, 3), "y": y, "orientation": orientation}
              for pair, half, x, y, orientation in placed]

    # CLOCK REACH
    clock_pin = (snap_down(keepout["width"] + CLOCK_PIN_OFFSET, SITE_WIDTH) + SITE_WIDTH / 2, 0.0)

    def distance(x, y):
        return abs(x - clock_pin[0]) + abs(y - clock_pin[1])

    reach = {}
    for pair, half, x, y, orientation in placed:
        for name, point in macro_pins.items():
            pin_x, pin_y = oriented(point, macro_width, macro_height, orientation)
            reach["pair%d.%s/%s" % (pair, half, name)] = round(distance(x + pin_x, y + pin_y), 1)
    farthest_macro_pin = max(reach, key=reach.get)
    if reach[farthest_macro_pin] > REACH_LIMIT:
        problems.append("macro clock pin %s lies %.0f um from clk_core, over %.0f"
                        % (farthest_macro_pin, reach[farthest_macro_pin], REACH_LIMIT))
    if CELL_REACH > REACH_LIMIT:
        problems.append("cell reach %.0f um is over the limit %.0f" % (CELL_REACH, REACH_LIMIT))

    channels = []
    channel_names = ["bottom margin", "read 0-1", "write 1-2", "read 2-3"]
    for row, name in zip(rows, channel_names):
        channels.append({"name": name, "y": round(row["y"] - row["channel_below"], 3),
                         "height": row["channel_below"]})
    channels.append({"name": "top margin", "y": round(floor, 3), "height": round(top_margin, 3)})

    # REGISTER AREAS
    # The farthest corner of each region that holds registers. The rows end
    # at the cell reach, which bounds the regions outside the field. Read
    # registers in a channel stand beside their macros' clock pins and are
    # held to the clock reach limit with them.
    field_west = column_x[0] - MACRO_HALO
    field_east = column_x[-1] + macro_width + MACRO_HALO
    core_right = core["x"] + core["width"]
    areas_reach = {
        "west region": min(CELL_REACH, max(distance(core["x"], core_top), distance(field_west, core_top))),
        "east region": min(CELL_REACH, max(distance(core_right, core["y"]), distance(field_east, core_top),
                                           distance(core_right, core_top))),
    }
    if READ_REGISTERS == "channel":
        bounds = {name: (channel["y"], channel["y"] + channel["height"])
                  for name, channel in zip(channel_budget.CHANNELS, channels)}
        for pair in sorted(design.read_channels):
            spans = [x for entry_pair, _, x, _, _ in placed if entry_pair == pair]
            _, top = bounds[design.read_channels[pair]]
            areas_reach["read registers of pair %d" % pair] = distance(max(spans) + macro_width, top)
    for name, value in areas_reach.items():
        limit = REACH_LIMIT if name.startswith("read registers") else CELL_REACH
        if value > limit + 1e-6:
            problems.append("%s reach %.0f um from clk_core, over %.0f" % (name, value, limit))

    # Rows of the west and east regions within the cell reach, against the
    # cells that the budget sends there.
    region_rows = {"west": 0.0, "east": 0.0}
    for index in range(int(round(core["height"] / ROW_HEIGHT))):
        row_bottom = core["y"] + index * ROW_HEIGHT
        end = min(core_right, clock_pin[0] + CELL_REACH - (row_bottom + ROW_HEIGHT - clock_pin[1]))
        start = keepout["width"] if row_bottom < keepout["height"] + ROW_HEIGHT else core["x"]
        region_rows["west"] += max(0.0, min(end, field_west) - start) * ROW_HEIGHT
        region_rows["east"] += max(0.0, end - field_east) * ROW_HEIGHT
    region_cells = {"west": 0.0, "east": 0.0}
    for name, side in budget["sides"].items():
        if side in region_cells:
            master = design.instances[name][0]
            twin = scan_twin(master)
            region_cells[side] += (1 + REPAIR_SHARE) * areas[twin if twin else master]

    # PIN REGIONS
    middle = (core["y"] + core_top) / 2
    south_start = keepout["width"] + PIN_GAP_KEEPOUT
    bus_end = column_x[0] - MACRO_HALO if PIN_PLACEMENT == "sides" else column_x[0] + macro_width / 2
    pins = {
        "ingest": {"edge": "left", "from": round(max(middle - PIN_SPAN_INGEST / 2, keepout["height"] + PIN_GAP_KEEPOUT), 2),
                   "to": round(middle + PIN_SPAN_INGEST / 2, 2), "patterns": ["ing_*"]},
        "stream": {"edge": "right", "from": round(core["y"] + EDGE_MARGIN, 2),
                   "to": round(core["y"] + EDGE_MARGIN + PIN_SPAN_STREAM, 2), "patterns": ["axis_*"]},
        "bus": {"edge": "top", "from": round(keepout["width"] * 0.5, 2),
                "to": round(bus_end, 2), "patterns": ["ahb_*"]},
        "control": {"edge": "bottom", "from": round(south_start, 2),
                    "to": round(south_start + PIN_SPAN_CONTROL, 2),
                    "patterns": ["clk_core", "clk_ts", "rst_n", "ts_rst_n", "div_sync", "scan_*"]},
    }

    built = {name: channel["height"] for name, channel in zip(channel_budget.CHANNELS, channels)}
    channel_table = channel_budget.table(budget, built, per_um)
    for row in channel_table:
        if row["over"]:
            problems.append("channel %s is planned at %.1f%% of its tracks, over %d%%"
                            % (row["channel"], row["percent"], round(100 * channel_budget.PLAN_LIMIT)))
    gap_rows = channel_budget.gap_table(budget, column_gap, gap_per_um)
    for row in gap_rows:
        if row["over"]:
            problems.append("column gap %d-%d is planned at %.1f%% of its tracks, over %d%%"
                            % (row["gap"], row["gap"] + 1, row["percent"], round(100 * channel_budget.PLAN_LIMIT)))

    report = {"arrangement": budget["arrangement"], "gaps": gap_rows, "gap_tracks_per_um": gap_per_um,
              "register_reach": areas_reach, "region_rows_um2": region_rows, "region_cells_um2": region_cells,
              "macro_count": macro_count, "cell_count": sum(masters.values()) - macro_count}
    return {
        "die": {"width": width, "height": height},
        "core": {key: round(value, 3) for key, value in core.items()},
        "keepout": {key: round(value, 3) for key, value in keepout.items()},
        "macro": {"master": args.macro, "width": macro_width, "height": macro_height, "halo": MACRO_HALO},
        "macros": macros,
        "channels": channels,
        "macro_field": {"west": column_x[0], "east": column_x[-1] + macro_width, "column_gap": column_gap},
        "pins": pins,
        "clock_pin": {"name": "clk_core", "x": round(clock_pin[0], 3), "y": clock_pin[1]},
        "reach": {"limit_um": REACH_LIMIT, "cell_reach_um": CELL_REACH,
                  "farthest_macro_pin": farthest_macro_pin, "macro_pins_um": reach},
        "tap_distance": TAP_DISTANCE,
        "areas": {
            "synthesized_cells_um2": round(cell_area, 1),
            "scan_um2": round(scan_area, 1),
            "repair_um2": round(repair_area, 1),
            "taps_um2": round(tap_area, 1),
            "placed_cells_um2": round(placed_area, 1),
            "macros_um2": round(macro_area, 1),
            "core_um2": round(core_area, 1),
            "keepout_in_core_um2": round(keepout_core, 1),
            "flops": flops,
            "utilization": round(utilization, 4),
        },
        "channel_budget": {"tracks_per_um": round(per_um, 4), "limit": channel_budget.PLAN_LIMIT,
                           "blocks_side": budget["blocks_side"], "weight_bus": budget["weights"],
                           "channels": channel_table},
        "problems": problems,
    }, budget["sides"], design.units, report


def write_tcl(plan, path):
    lines = []
    for group in ("die", "core", "keepout"):
        for key, value in plan[group].items():
            lines.append("set fp_%s_%s %s" % (group, key, value))
    lines.append("set fp_macro_master %s" % plan["macro"]["master"])
    lines.append("set fp_macro_halo %s" % plan["macro"]["halo"])
    lines.append("set fp_tap_distance %s" % plan["tap_distance"])
    lines.append("set fp_macros {")
    for macro in plan["macros"]:
        lines.append("  {%d %s %s %s %s}" % (macro["pair"], macro["half"], macro["x"], macro["y"], macro["orientation"]))
    lines.append("}")
    lines.append("set fp_channels {")
    for channel in plan["channels"]:
        lines.append("  {{%s} %s %s}" % (channel["name"], channel["y"], channel["height"]))
    lines.append("}")
    lines.append("set fp_macro_field {%s %s}" % (plan["macro_field"]["west"], plan["macro_field"]["east"]))
    lines.append("set fp_pins {")
    for name, region in plan["pins"].items():
        lines.append("  {%s %s %s %s {%s}}" % (name, region["edge"], region["from"], region["to"], " ".join(region["patterns"])))
    lines.append("}")
    lines.append("set fp_clock_pin {%s %s}" % (plan["clock_pin"]["x"], plan["clock_pin"]["y"]))
    lines.append("set fp_cell_reach %s" % plan["reach"]["cell_reach_um"])
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--sides", help="cell sides for the placement regions, beside --json by default")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk"))
    args = parser.parse_args()

    plan, sides, units, report = build(args)
    with open(args.json, "w") as target:
        json.dump(plan, target, indent=2)
    write_tcl(plan, args.tcl)
    channel_budget.write_sides(sides, args.sides or os.path.join(os.path.dirname(os.path.abspath(args.json)), "sides.txt"),
                               units)

    areas = plan["areas"]
    print("die %.2f x %.2f um, core %.2f x %.2f um" % (plan["die"]["width"], plan["die"]["height"],
                                                      plan["core"]["width"], plan["core"]["height"]))
    print("cells %.0f um2, scan %.0f, repair %.0f, taps %.0f, placed %.0f, macros %.0f" % (
        areas["synthesized_cells_um2"], areas["scan_um2"], areas["repair_um2"], areas["taps_um2"],
        areas["placed_cells_um2"], areas["macros_um2"]))
    print("utilization %.1f%% of the core less the keep-out" % (100 * areas["utilization"]))
    print("%d cells and %d macros; bank pairs: %s" % (report["cell_count"], report["macro_count"],
                                                      report["arrangement"]))
    for macro in plan["macros"]:
        print("  pair %d %-4s at (%.2f, %.2f) %s" % (macro["pair"], macro["half"], macro["x"], macro["y"],
                                                   macro["orientation"]))
    print(channel_budget.format_table(plan["channel_budget"]["channels"]))
    print("column gaps at %.3f vertical tracks per um, less %.2f um at each pin edge"
          % (report["gap_tracks_per_um"], channel_budget.PIN_ACCESS_BAND))
    print(channel_budget.format_gap_table(report["gaps"]))
    reach = plan["reach"]
    print("clk_core pin at x %.2f um; farthest macro clock pin %s at %.0f um, limit %.0f; cells within %.0f um"
          % (plan["clock_pin"]["x"], reach["farthest_macro_pin"], reach["macro_pins_um"][reach["farthest_macro_pin"]],
             reach["limit_um"], reach["cell_reach_um"]))
    for name, value in report["register_reach"].items():
        print("  %s: farthest corner %.0f um from clk_core" % (name, value))
    for side in ("west", "east"):
        rows_area = report["region_rows_um2"][side]
        cells_area = report["region_cells_um2"][side]
        print("%s region: %.0f um2 of rows within the cell reach, %.0f um2 of its cells with repair (%.1f%%)"
              % (side, rows_area, cells_area, 100 * cells_area / max(rows_area, 1.0)))
    for problem in plan["problems"]:
        print("error: " + problem)
    return 1 if plan["problems"] else 0


if __name__ == "__main__":
    sys.exit(main())
