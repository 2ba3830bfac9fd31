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

# OUTLINE
# Fixed at RTL freeze: the 3:2 die that 45% utilization gave at 64 channels.
DIE_WIDTH = 3273.0
DIE_HEIGHT = 2182.0

# CLOCK REACH
# Manhattan distance from the clk_core pin. Every clock sink stays within the
# limit, and standard cells within the smaller cell reach, which the clock
# budget in the specification allows with a tap and one leaf level.
REACH_LIMIT = 4100.0
CELL_REACH = 3100.0
CLOCK_PIN_OFFSET = 60.0         # clk_core east of the keep-out edge
CLOCK_PINS = ["clk0", "clk1"]

# MACRO FIELD
# The field stands just east of the keep-out, so its clock pins and read
# registers stay within the cell reach.
FIELD_KEEPOUT_GAP = 390.0
COLUMN_GAP = 80.0
EDGE_MARGIN = 60.0
ROW_ORIENTATION = channel_budget.ROW_ORIENTATION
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


def oriented(point, width, height, orientation):
    x, y = point
    if orientation in ("MX", "R180"):
        y = height - y
    if orientation in ("MY", "R180"):
        x = width - x
    return x, y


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
    # limit exactly when the budget fits.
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
    for name in shared:
        heights[name] = band[name] + max(room, 0.0) * nets[name] / total
    return heights, needed


def macro_rows(core, keepout, macro_width, macro_height, gaps_below):
    # Columns start just east of the keep-out, rows stack from the south edge
    # with their channel below each.
    west_x = snap_up(keepout["width"] + FIELD_KEEPOUT_GAP, SITE_WIDTH, core["x"])
    east_x = snap_up(west_x + macro_width + COLUMN_GAP, SITE_WIDTH, core["x"])
    rows = []
    floor = core["y"]
    for row, gap in enumerate(gaps_below):
        bottom = round(lift_to_top_edge_grid(floor + gap, macro_height), 3)
        rows.append({"row": row, "y": bottom, "orientation": ROW_ORIENTATION[row],
                     "channel_below": round(bottom - floor, 3)})
        floor = bottom + macro_height
    return west_x, east_x, rows, floor


def count_taps(core, keepout, macro_spans, macro_width, macro_height):
    # Taps alternate between even and odd rows, so each row holds one tap for
    # every two tap distances of its free length.
    west_x, east_x, rows, _ = macro_spans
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
            pieces = [west_x - MACRO_HALO - start, COLUMN_GAP - 2 * MACRO_HALO,
                      core_right - (east_x + macro_width + MACRO_HALO)]
        taps += sum(math.ceil(max(piece, 0.0) / (2 * TAP_DISTANCE)) for piece in pieces)
    return taps


def build(args):
    areas = liberty_areas(args.liberty)
    masters = netlist_masters(args.netlist)
    macro_width, macro_height, macro_pins = macro_size(args.macro_lef, args.macro)

    # MEASURED AREAS
    macro_count = masters.get(args.macro, 0)
    if macro_count != 8:
        sys.exit("floorplan: expected 8 instances of %s, found %d" % (args.macro, macro_count))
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

    # OUTLINE
    width = DIE_WIDTH
    height = DIE_HEIGHT
    core, keepout = outline(width, height)

    # CHANNEL BUDGET
    # Each row is lifted by up to one grid pitch, which the top margin pays
    # for, so the lifts of a first share-out are held back from the next.
    design = channel_budget.Design(args.netlist, args.liberty, args.macro_lef, args.macro, ROW_ORIENTATION)
    budget = channel_budget.budget(design)
    per_um = channel_budget.tracks_per_um(channel_budget.layer_adjustments(args.config))
    lift_reserve = 0.0
    for _ in range(4):
        available = core["height"] - len(ROW_ORIENTATION) * macro_height - lift_reserve
        planned, needed = channel_heights(budget, available, per_um)
        gaps_below = [planned[name] for name in channel_budget.CHANNELS[:len(ROW_ORIENTATION)]]
        _, _, lifted_rows, lifted_floor = macro_rows(core, keepout, macro_width, macro_height, gaps_below)
        lifts = lifted_floor - (core["y"] + sum(gaps_below) + len(ROW_ORIENTATION) * macro_height)
        if lifts <= lift_reserve + 1e-6:
            break
        lift_reserve = lifts
    macro_spans = macro_rows(core, keepout, macro_width, macro_height, gaps_below)
    tap_area = count_taps(core, keepout, macro_spans, macro_width, macro_height) * TAP_AREA
    placed_area = cell_area + scan_area + repair_area + tap_area
    keepout_core = (keepout["width"] - core["x"]) * (keepout["height"] - core["y"])
    core_area = core["width"] * core["height"]
    utilization = (placed_area + macro_area) / (core_area - keepout_core)

    # MACRO FIELD
    core_top = core["y"] + core["height"]
    west_x, east_x, rows, floor = macro_spans
    top_margin = core_top - floor
    problems = []
    if needed > available:
        problems.append("the channels need %.1f um at %d%% of their tracks, the core leaves %.1f um"
                        % (needed, round(100 * channel_budget.PLAN_LIMIT), available))
    if top_margin < EDGE_MARGIN:
        problems.append("macro column does not fit: top margin %.2f um under %.1f um" % (top_margin, EDGE_MARGIN))
    if west_x < keepout["width"] + 100.0:
        problems.append("macro field reaches the keep-out")

    # CLOCK REACH
    clock_pin = (snap_down(keepout["width"] + CLOCK_PIN_OFFSET, SITE_WIDTH) + SITE_WIDTH / 2, 0.0)
    reach = {}
    for row in rows:
        for half, x in (("low", west_x), ("high", east_x)):
            for name, point in macro_pins.items():
                pin_x, pin_y = oriented(point, macro_width, macro_height, row["orientation"])
                distance = abs(x + pin_x - clock_pin[0]) + abs(row["y"] + pin_y - clock_pin[1])
                reach["pair%d.%s/%s" % (row["row"], half, name)] = round(distance, 1)
    farthest_macro_pin = max(reach, key=reach.get)
    if reach[farthest_macro_pin] > REACH_LIMIT:
        problems.append("macro clock pin %s lies %.0f um from clk_core, over %.0f"
                        % (farthest_macro_pin, reach[farthest_macro_pin], REACH_LIMIT))
    if CELL_REACH > REACH_LIMIT:
        problems.append("cell reach %.0f um is over the limit %.0f" % (CELL_REACH, REACH_LIMIT))

    macros = []
    for row in rows:
        for column, x in enumerate([west_x, east_x]):
            macros.append({"pair": row["row"], "half": ["low", "high"][column],
                           "x": round(x, 3), "y": row["y"], "orientation": row["orientation"]})

    # PIN REGIONS
    middle = (core["y"] + core_top) / 2
    south_start = keepout["width"] + PIN_GAP_KEEPOUT
    pins = {
        "ingest": {"edge": "left", "from": round(max(middle - PIN_SPAN_INGEST / 2, keepout["height"] + PIN_GAP_KEEPOUT), 2),
                   "to": round(middle + PIN_SPAN_INGEST / 2, 2), "patterns": ["ing_*"]},
        "stream": {"edge": "right", "from": round(core["y"] + EDGE_MARGIN, 2),
                   "to": round(core["y"] + EDGE_MARGIN + PIN_SPAN_STREAM, 2), "patterns": ["axis_*"]},
        "bus": {"edge": "top", "from": round(keepout["width"] * 0.5, 2),
                "to": round(west_x + macro_width / 2, 2), "patterns": ["ahb_*"]},
        "control": {"edge": "bottom", "from": round(south_start, 2),
                    "to": round(south_start + PIN_SPAN_CONTROL, 2),
                    "patterns": ["clk_core", "clk_ts", "rst_n", "ts_rst_n", "div_sync", "scan_*"]},
    }

    channels = []
    channel_names = ["bottom margin", "read 0-1", "write 1-2", "read 2-3"]
    for row, name in zip(rows, channel_names):
        channels.append({"name": name, "y": round(row["y"] - row["channel_below"], 3),
                         "height": row["channel_below"]})
    channels.append({"name": "top margin", "y": round(floor, 3), "height": round(top_margin, 3)})

    built = {name: channel["height"] for name, channel in zip(channel_budget.CHANNELS, channels)}
    channel_table = channel_budget.table(budget, built, per_um)
    for row in channel_table:
        if row["over"]:
            problems.append("channel %s is planned at %.1f%% of its tracks, over %d%%"
                            % (row["channel"], row["percent"], round(100 * channel_budget.PLAN_LIMIT)))

    return {
        "die": {"width": width, "height": height},
        "core": {key: round(value, 3) for key, value in core.items()},
        "keepout": {key: round(value, 3) for key, value in keepout.items()},
        "macro": {"master": args.macro, "width": macro_width, "height": macro_height, "halo": MACRO_HALO},
        "macros": macros,
        "channels": channels,
        "macro_field": {"west": west_x, "east": east_x + macro_width, "column_gap": COLUMN_GAP},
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
    }, budget["sides"], design.units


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

    plan, sides, units = build(args)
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
    print(channel_budget.format_table(plan["channel_budget"]["channels"]))
    reach = plan["reach"]
    print("clk_core pin at x %.2f um; farthest macro clock pin %s at %.0f um, limit %.0f; cells within %.0f um"
          % (plan["clock_pin"]["x"], reach["farthest_macro_pin"], reach["macro_pins_um"][reach["farthest_macro_pin"]],
             reach["limit_um"], reach["cell_reach_um"]))
    for problem in plan["problems"]:
        print("error: " + problem)
    return 1 if plan["problems"] else 0


if __name__ == "__main__":
    sys.exit(main())
