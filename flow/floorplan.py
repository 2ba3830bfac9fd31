#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

# TARGETS
UTILIZATION = 0.45
ASPECT = 1.5                    # die width over height
KEEPOUT_WIDTH_SHARE = 0.20
KEEPOUT_HEIGHT_SHARE = 0.25
REPAIR_SHARE = 0.15             # clock tree, repair and port buffers over scanned cells

# MACRO FIELD
COLUMN_GAP = 60.0
READ_CHANNEL = 100.0
WRITE_CHANNEL = 100.0
EDGE_MARGIN = 60.0
ROW_ORIENTATION = ["R0", "MX", "R0", "MX"]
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
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), text, re.S)
    if not match:
        sys.exit("floorplan: macro %s not found in %s" % (master, lef_path))
    return float(match.group(1)), float(match.group(2))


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


def macro_rows(core, macro_width, macro_height):
    # Columns sit flush with the east core edge, rows stack from the south
    # edge with their channel below each.
    core_right = core["x"] + core["width"]
    east_x = snap_down(core_right - macro_width, SITE_WIDTH, core["x"])
    west_x = snap_down(east_x - COLUMN_GAP - macro_width, SITE_WIDTH, core["x"])
    gaps_below = [EDGE_MARGIN, READ_CHANNEL, WRITE_CHANNEL, READ_CHANNEL]
    rows = []
    floor = core["y"]
    for row, gap in enumerate(gaps_below):
        bottom = round(lift_to_top_edge_grid(floor + gap, macro_height), 3)
        rows.append({"row": row, "y": bottom, "orientation": ROW_ORIENTATION[row],
                     "channel_below": round(bottom - floor, 3)})
        floor = bottom + macro_height
    return west_x, east_x, rows, floor


def count_taps(core, keepout, macro_spans, macro_height):
    # Taps alternate between even and odd rows, so each row holds one tap for
    # every two tap distances of its free length.
    west_x, _, rows, _ = macro_spans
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
            pieces = [west_x - MACRO_HALO - start, COLUMN_GAP - 2 * MACRO_HALO]
        taps += sum(math.ceil(max(piece, 0.0) / (2 * TAP_DISTANCE)) for piece in pieces)
    return taps


def build(args):
    areas = liberty_areas(args.liberty)
    masters = netlist_masters(args.netlist)
    macro_width, macro_height = macro_size(args.macro_lef, args.macro)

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
    # Start from the die that the target gives with the core equal to the die,
    # then grow it in steps of 2 um until the rows, the keep-out and the taps
    # that the real core holds leave the utilization at or under the target.
    placed_base = cell_area + scan_area + repair_area
    height = math.sqrt((placed_base + macro_area) / UTILIZATION
                       / (ASPECT * (1 - KEEPOUT_WIDTH_SHARE * KEEPOUT_HEIGHT_SHARE)))
    height = math.ceil(height / 2.0) * 2.0
    while True:
        width = ASPECT * height
        core, keepout = outline(width, height)
        macro_spans = macro_rows(core, macro_width, macro_height)
        tap_area = count_taps(core, keepout, macro_spans, macro_height) * TAP_AREA
        placed_area = placed_base + tap_area
        keepout_core = (keepout["width"] - core["x"]) * (keepout["height"] - core["y"])
        core_area = core["width"] * core["height"]
        utilization = (placed_area + macro_area) / (core_area - keepout_core)
        if utilization <= UTILIZATION:
            break
        height += 2.0

    # MACRO FIELD
    core_top = core["y"] + core["height"]
    west_x, east_x, rows, floor = macro_spans
    top_margin = core_top - floor
    problems = []
    if top_margin < EDGE_MARGIN:
        problems.append("macro column does not fit: top margin %.2f um under %.1f um" % (top_margin, EDGE_MARGIN))
    if west_x < keepout["width"] + 100.0:
        problems.append("macro field reaches the keep-out")
    if west_x < core["x"] + core["width"] / 2:
        problems.append("macro field leaves the east half")

    macros = []
    for row in rows:
        for column, x in enumerate([west_x, east_x]):
            macros.append({"pair": row["row"], "half": ["low", "high"][column],
                           "x": round(x, 3), "y": row["y"], "orientation": row["orientation"]})

    # PIN REGIONS
    middle = (core["y"] + core_top) / 2
    write_channel_low = rows[1]["y"] + macro_height
    write_channel_high = rows[2]["y"]
    south_start = keepout["width"] + PIN_GAP_KEEPOUT
    pins = {
        "ingest": {"edge": "left", "from": round(max(middle - PIN_SPAN_INGEST / 2, keepout["height"] + PIN_GAP_KEEPOUT), 2),
                   "to": round(middle + PIN_SPAN_INGEST / 2, 2), "patterns": ["ing_*"]},
        "stream": {"edge": "right", "from": round(write_channel_low + 5.0, 2),
                   "to": round(write_channel_high - 5.0, 2), "patterns": ["axis_*"]},
        "bus": {"edge": "top", "from": round(keepout["width"] * 0.5, 2),
                "to": round(west_x - 100.0, 2), "patterns": ["ahb_*"]},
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

    return {
        "die": {"width": width, "height": height},
        "core": {key: round(value, 3) for key, value in core.items()},
        "keepout": {key: round(value, 3) for key, value in keepout.items()},
        "macro": {"master": args.macro, "width": macro_width, "height": macro_height, "halo": MACRO_HALO},
        "macros": macros,
        "channels": channels,
        "macro_field": {"west": west_x, "east": east_x + macro_width, "column_gap": COLUMN_GAP},
        "pins": pins,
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
        "problems": problems,
    }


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
    args = parser.parse_args()

    plan = build(args)
    with open(args.json, "w") as target:
        json.dump(plan, target, indent=2)
    write_tcl(plan, args.tcl)

    areas = plan["areas"]
    print("die %.2f x %.2f um, core %.2f x %.2f um" % (plan["die"]["width"], plan["die"]["height"],
                                                      plan["core"]["width"], plan["core"]["height"]))
    print("cells %.0f um2, scan %.0f, repair %.0f, taps %.0f, placed %.0f, macros %.0f" % (
        areas["synthesized_cells_um2"], areas["scan_um2"], areas["repair_um2"], areas["taps_um2"],
        areas["placed_cells_um2"], areas["macros_um2"]))
    print("utilization %.1f%% of the core less the keep-out" % (100 * areas["utilization"]))
    for channel in plan["channels"]:
        print("channel %-13s %8.2f um" % (channel["name"], channel["height"]))
    for problem in plan["problems"]:
        print("error: " + problem)
    return 1 if plan["problems"] else 0


if __name__ == "__main__":
    sys.exit(main())
