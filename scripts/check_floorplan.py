#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
KEEPOUT_WIDTH_SHARE = 0.20
KEEPOUT_HEIGHT_SHARE = 0.25
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
# Registers, latches and clock gates: every standard cell with a clock pin.
CLOCKED = re.compile(r"sky130_fd_sc_hd__(s?e?df\w+|dl\w+|sdlclkp\w+)$")
MACRO_CLOCK_PINS = ("clk0", "clk1")
SCAN_CHAINS = 8
ROW_ORIENTATIONS = ["N", "FS", "N", "FS"]    # R0 and MX in DEF names
MIRRORED = {"N": "FN", "FS": "S"}             # MY and R180, in the east column only
DEF_ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8
COLUMN_GAP = 80.0
MACRO_NAME = re.compile(r"u_pool\.g_pair\\?\[(\d+)\\?\]\.u_(low|high)\.u_macro$")
READ_REGISTER = re.compile(r"u_pool\.read_q\\?\[(\d+)\\?\]")
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
# Fill and decap cells take no part in utilization.
NOT_COUNTED = re.compile(r"sky130_(fd|ef)_sc_hd__(fill|decap)\w*$")
PIN_SIDES = [("ing_*", "left"), ("axis_*", "right"), ("ahb_*", "top"),
             ("clk_core", "bottom"), ("clk_ts", "bottom"), ("rst_n", "bottom"),
             ("ts_rst_n", "bottom"), ("div_sync", "bottom"), ("scan_*", "bottom")]


def read_lef(paths):
    masters = {}
    pins = defaultdict(dict)
    points = defaultdict(dict)
    for path in paths:
        with open(path) as source:
            text = source.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cell_class = re.search(r"CLASS\s+(\w+)", body)
            masters[name] = (float(size.group(1)), float(size.group(2)), cell_class.group(1) if cell_class else "")
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[name][pin.group(1)] = direction.group(1) if direction else ""
                rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    points[name][pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return masters, pins, points


def sections(path):
    found = {}
    current = None
    lines = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            match = re.match(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
            if match:
                current = match.group(1)
                lines = []
                continue
            if current and stripped == "END " + current:
                found[current] = " ".join(lines)
                current = None
                continue
            if current:
                lines.append(stripped)
            elif stripped.startswith(("DIEAREA", "UNITS")):
                found.setdefault("HEADER", []).append(stripped)
    return found


def statements(text):
    return [item.strip() for item in text.split(";") if item.strip().startswith("-")]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings, the level's own after the common ones")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    with open(args.plan) as source:
        plan = json.load(source)
    masters, master_pins, macro_pins = read_lef(args.lef)
    found = sections(args.def_file)
    header = " ".join(found.get("HEADER", []))
    dbu = float(re.search(r"DISTANCE MICRONS (\d+)", header).group(1))
    failures = []
    figures = {}

    def um(value):
        return float(value) / dbu

    # SETTINGS
    # A level's own settings file comes after the common one and wins.
    config = {}
    for path in args.config:
        with open(path) as source:
            for name, value in re.findall(r"^export\s+(\w+)\s*[:?]?=\s*(\S*)", source.read(), re.M):
                config[name] = value
    layers = config.get("SIGNAL_LAYERS")
    if layers != "met1-met4":
        failures.append("signal layers are %s, not met1-met4" % (layers or "unset"))
    chains = config.get("SCAN_CHAINS")
    if not chains or not chains.isdigit() or int(chains) != SCAN_CHAINS:
        failures.append("the flow stitches %s scan chains, not %d" % (chains or "no", SCAN_CHAINS))
    read_registers = os.environ.get("READ_REGISTERS") or config.get("READ_REGISTERS") or "east"

    core = plan["core"]
    core_box = (core["x"], core["y"], core["x"] + core["width"], core["y"] + core["height"])
    keepout = plan["keepout"]
    keepout_box = (keepout["x"], keepout["y"], keepout["x"] + keepout["width"], keepout["y"] + keepout["height"])
    die_width = plan["die"]["width"]
    die_height = plan["die"]["height"]

    # OUTLINE
    # The die of the layout is the plan's, a 3:2 rectangle whose keep-out is a
    # fifth of its width by a quarter of its height, rounded up to the site
    # and row grid.
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", header)
    die_box = tuple(um(value) for value in die.groups())
    if abs(die_box[2] - die_box[0] - die_width) > 1e-3 or abs(die_box[3] - die_box[1] - die_height) > 1e-3:
        failures.append("die %.2f x %.2f um is not the plan's %.2f x %.2f"
                        % (die_box[2] - die_box[0], die_box[3] - die_box[1], die_width, die_height))
    if abs(die_width / die_height - ASPECT) > 1e-3:
        failures.append("die %.2f x %.2f um is not 3:2" % (die_width, die_height))
    keepout_right = keepout_box[2]
    keepout_top = keepout_box[3]
    if not (KEEPOUT_WIDTH_SHARE * die_width - 1e-6 <= keepout_right < KEEPOUT_WIDTH_SHARE * die_width + SITE_WIDTH
            and KEEPOUT_HEIGHT_SHARE * die_height - 1e-6 <= keepout_top
            < KEEPOUT_HEIGHT_SHARE * die_height + ROW_HEIGHT):
        failures.append("keep-out %.2f x %.2f um is not a fifth by a quarter of the die" % (keepout_right, keepout_top))
    figures["die_um"] = "%.2f x %.2f" % (die_width, die_height)

    # COMPONENTS
    cells = {}
    clock_points = []
    std_area = 0.0
    macro_area = 0.0
    macros = []
    registers = []
    for item in statements(found["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if not match:
            failures.append("component not placed: %s" % item.split()[1])
            continue
        name, master, _, x, y, orientation = match.groups()
        width, height, cell_class = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (um(x), um(y), um(x) + width, um(y) + height)
        cells[name] = master
        if CLOCKED.match(master):
            clock_points.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            registers.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        elif cell_class == "BLOCK":
            for pin in MACRO_CLOCK_PINS:
                px, py = macro_pins[master][pin]
                width0, height0 = masters[master][0], masters[master][1]
                if orientation in ("FS", "S"):
                    py = height0 - py
                if orientation in ("FN", "S"):
                    px = width0 - px
                clock_points.append(("%s/%s" % (name, pin), box[0] + px, box[1] + py))
        if overlaps(box, keepout_box):
            failures.append("cell %s lies in the keep-out" % name)
        if cell_class == "BLOCK":
            macro_area += width * height
            macros.append((name, box, orientation))
        elif not NOT_COUNTED.match(master):
            std_area += width * height
    keepout_core = (keepout_box[2] - core_box[0]) * (keepout_box[3] - core_box[1])
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    utilization = 100.0 * (std_area + macro_area) / (core_area - keepout_core)
    figures["utilization_pct"] = round(utilization, 2)
    figures["standard_cell_area_um2"] = round(std_area)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.1f%% is outside %.0f%% +- %.0f" % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))

    # MACROS
    # Rows alternate R0 and MX. A macro of the east column may be mirrored
    # in x as well, and every macro has the orientation that the plan gives
    # its pair half.
    planned_columns = len({macro["x"] for macro in plan["macros"]})
    if len(macros) != len(plan["macros"]):
        failures.append("%d macros, not the plan's %d" % (len(macros), len(plan["macros"])))
    rows = sorted({round(box[1], 3) for _, box, _ in macros})
    columns = sorted({round(box[0], 3) for _, box, _ in macros})
    planned_orientation = {(macro["pair"], macro["half"]): DEF_ORIENTATION[macro["orientation"]]
                           for macro in plan["macros"]}
    for name, box, orientation in macros:
        row = rows.index(round(box[1], 3))
        column = columns.index(round(box[0], 3))
        allowed = {ROW_ORIENTATIONS[row]} if row < len(ROW_ORIENTATIONS) else set()
        if row < len(ROW_ORIENTATIONS) and column == len(columns) - 1 and len(columns) > 2:
            allowed.add(MIRRORED[ROW_ORIENTATIONS[row]])
        if row < len(ROW_ORIENTATIONS) and orientation not in allowed:
            failures.append("macro %s in row %d is %s, not %s" % (name, row, orientation, " or ".join(sorted(allowed))))
        place = MACRO_NAME.search(name)
        if not place:
            failures.append("macro %s is not a bank pair half" % name)
        elif planned_orientation.get((int(place.group(1)), place.group(2))) != orientation:
            failures.append("macro %s is %s, not %s as planned"
                            % (name, orientation, planned_orientation.get((int(place.group(1)), place.group(2)))))
        if box[0] < core_box[0] or box[1] < core_box[1] or box[2] > core_box[2] + 1e-6 or box[3] > core_box[3]:
            failures.append("macro %s leaves the core" % name)
        offset = (box[3] - TOP_EDGE_OFFSET) % TOP_EDGE_PITCH
        if min(offset, TOP_EDGE_PITCH - offset) > 0.05:
            failures.append("macro %s top edge %.2f um is off the %.1f um grid" % (name, box[3], TOP_EDGE_PITCH))
    column_gap = plan["macro_field"]["column_gap"]
    if len(rows) != 4 or len(columns) != planned_columns:
        failures.append("macros stand in %d rows and %d columns, not 4 by %d" % (len(rows), len(columns), planned_columns))
    elif column_gap < COLUMN_GAP:
        failures.append("the plan's column gap %.1f um is under %.0f um" % (column_gap, COLUMN_GAP))
    else:
        for west, east in zip(columns, columns[1:]):
            if abs(east - west - (macros[0][1][2] - macros[0][1][0]) - column_gap) > 0.5:
                failures.append("columns at %.2f and %.2f um are not %.0f um apart" % (west, east, column_gap))
    planned = {(round(macro["x"], 2), round(macro["y"], 2)): (macro["pair"], macro["half"]) for macro in plan["macros"]}
    for name, box, orientation in macros:
        place = MACRO_NAME.search(name)
        slot = planned.get((round(box[0], 2), round(box[1], 2)))
        if slot is None:
            failures.append("macro %s at (%.2f, %.2f) is not where the plan puts it" % (name, box[0], box[1]))
        elif place and slot != (int(place.group(1)), place.group(2)):
            failures.append("macro %s stands where the plan puts pair %d %s" % (name, slot[0], slot[1]))
    figures["macros"] = "%d in %d rows and %d columns" % (len(macros), len(rows), len(columns))
    for channel in plan["channels"]:
        figures["channel_%s_um" % channel["name"].replace(" ", "_").replace("-", "_")] = channel["height"]

    # BLOCKAGES
    blocked_layers = set()
    hard_placement = False
    for item in statements(found.get("BLOCKAGES", "")):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        box = tuple(um(value) for value in rect.groups())
        covers = box[0] <= keepout_box[0] and box[1] <= keepout_box[1] and box[2] >= keepout_box[2] and box[3] >= keepout_box[3]
        layer = re.match(r"-\s+LAYER\s+(\S+)", item)
        if layer and covers:
            blocked_layers.add(layer.group(1))
        if item.startswith("- PLACEMENT") and "PARTIAL" not in item and "SOFT" not in item and covers:
            hard_placement = True
    if not hard_placement:
        failures.append("the keep-out has no hard placement blockage")
    for layer in ROUTING_LAYERS:
        if layer not in blocked_layers:
            failures.append("the keep-out has no routing blockage on %s" % layer)

    # SUPPLY SHAPES
    for net in statements(found.get("SPECIALNETS", "")):
        name = net.split()[1]
        for segment in re.split(r"\bNEW\b|\+ ROUTED\b", net)[1:]:
            layer_width = re.match(r"\s*(\S+)\s+(\d+)", segment)
            if not layer_width:
                continue
            half = um(layer_width.group(2)) / 2
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", segment)
            resolved = []
            for x, y in points:
                last = resolved[-1] if resolved else (None, None)
                resolved.append((um(x) if x != "*" else last[0], um(y) if y != "*" else last[1]))
            for start, end in zip(resolved, resolved[1:] or resolved):
                # Special wires have no end extension, so only their width
                # widens them.
                across_x = half if start[0] == end[0] else 0.0
                across_y = half if start[1] == end[1] else 0.0
                box = (min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                       max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y)
                if overlaps(box, keepout_box):
                    failures.append("supply net %s has a %s shape in the keep-out" % (name, layer_width.group(1)))
                    break

    # PINS
    pin_count = 0
    pin_places = {}
    for item in statements(found["PINS"]):
        name = item.split()[1]
        if "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item:
            continue
        pin_count += 1
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not layer or not place:
            failures.append("pin %s is not placed" % name)
            continue
        if layer.group(1) not in SIGNAL_LAYERS:
            failures.append("pin %s is on %s" % (name, layer.group(1)))
        x, y = um(place.group(2)), um(place.group(3))
        pin_places[name] = (x, y)
        if keepout_box[0] <= x <= keepout_box[2] and keepout_box[1] <= y <= keepout_box[3]:
            failures.append("pin %s lies on the keep-out edge" % name)
        distances = {"left": x, "right": die_width - x, "bottom": y, "top": die_height - y}
        side = min(distances, key=distances.get)
        for range_name, pin_range in plan["pins"].items():
            if any(fnmatch.fnmatch(name, pattern) for pattern in pin_range["patterns"]):
                along = y if pin_range["edge"] in ("left", "right") else x
                if not pin_range["from"] - 1.0 <= along <= pin_range["to"] + 1.0:
                    failures.append("pin %s at %.2f um lies outside the %s range, %.2f to %.2f um"
                                    % (name, along, range_name, pin_range["from"], pin_range["to"]))
                break
        else:
            failures.append("pin %s is in no pin range of the plan" % name)
        for pattern, wanted in PIN_SIDES:
            if fnmatch.fnmatch(name, pattern):
                if side != wanted:
                    failures.append("pin %s is on the %s edge, not %s" % (name, side, wanted))
                if wanted == "right" and y > die_height / 2:
                    failures.append("pin %s is not in the southern half of the east edge" % name)
                break
        else:
            failures.append("pin %s has no side in the plan" % name)
    figures["signal_pins"] = pin_count

    # CLOCK REACH
    # Manhattan distance from the clk_core pin to every clock pin of a macro
    # and to every clocked standard cell.
    if "clk_core" not in pin_places:
        failures.append("clk_core is not placed, so the clock reach cannot be measured")
    elif not clock_points:
        failures.append("no clock sinks found, so the clock reach cannot be measured")
    else:
        clock_x, clock_y = pin_places["clk_core"]
        reach, farthest = max((abs(x - clock_x) + abs(y - clock_y), name) for name, x, y in clock_points)
        figures["clock_reach_um"] = round(reach, 1)
        figures["clock_reach_sink"] = farthest
        figures["clock_sinks"] = len(clock_points)
        limit = plan["reach"]["limit_um"]
        if reach > limit:
            failures.append("clock sink %s lies %.0f um from clk_core, over %.0f" % (farthest, reach, limit))

        # Registers outside the field, against the cell reach at which the
        # rows end. Legalization can put a register into the channel rows
        # beyond it, so this is a figure, and every sink is held to the clock
        # reach limit above.
        outside = [(abs(x - clock_x) + abs(y - clock_y), name) for name, x, y in registers
                   if not (read_registers == "channel" and READ_REGISTER.search(name))]
        if outside:
            cell_reach, farthest = max(outside)
            figures["register_reach_um"] = round(cell_reach, 1)
            figures["register_reach_cell"] = farthest
            figures["registers_beyond_cell_reach"] = sum(1 for reach, _ in outside
                                                         if reach > plan["reach"]["cell_reach_um"])
            # A level whose settings give CELL_REACH, the register reach of
            # its calibrated clock budget, holds every such register to it.
            if "CELL_REACH" in config and cell_reach > float(config["CELL_REACH"]):
                failures.append("register %s lies %.0f um from clk_core, over the cell reach %s"
                                % (farthest, cell_reach, config["CELL_REACH"]))

    # READ REGISTERS
    # With READ_REGISTERS=channel each pair's read registers must stand in the
    # read channel that the pair's read pins face, between its own macros'
    # west and east edges. Otherwise they stand with the drain, and those
    # that legalization left in the field are counted.
    field_east = plan["macro_field"]["east"]
    halo = plan["macro"]["halo"]
    macro_height = plan["macro"]["height"]
    macro_width = plan["macro"]["width"]
    boxes = {}
    for macro in plan["macros"]:
        faces_north = macro["orientation"] in ("R0", "MY")
        edge = macro["y"] + macro_height if faces_north else macro["y"]
        channel = min(plan["channels"], key=lambda channel: abs((channel["y"] if faces_north
                                                                 else channel["y"] + channel["height"]) - edge))
        box = (macro["x"] - halo, channel["y"], macro["x"] + macro_width + halo, channel["y"] + channel["height"])
        if macro["pair"] in boxes:
            other = boxes[macro["pair"]]
            if other[1] != box[1]:
                failures.append("the two halves of pair %d read into different channels" % macro["pair"])
            box = (min(box[0], other[0]), box[1], max(box[2], other[2]), box[3])
        boxes[macro["pair"]] = box
    read_count = 0
    misplaced = []
    for name, x, y in registers:
        read = READ_REGISTER.search(name)
        if not read:
            continue
        read_count += 1
        if read_registers == "channel":
            box = boxes.get(int(read.group(1)))
            if box is None or not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                misplaced.append(name)
        elif x < field_east + halo:
            misplaced.append(name)
    if read_count == 0:
        failures.append("no read registers u_pool.read_q found")
    if read_registers == "channel":
        figures["read_registers"] = "%d, %d outside the read channel of their pair" % (read_count, len(misplaced))
        if misplaced:
            failures.append("%d read registers stand outside the read channel of their pair, such as %s"
                            % (len(misplaced), misplaced[0]))
    else:
        figures["read_registers"] = "%d, %d west of the field's east edge" % (read_count, len(misplaced))

    # SCAN CHAINS
    net_sinks = defaultdict(list)
    pin_nets = {}
    driven = {}
    for item in statements(found["NETS"]):
        name = item.split()[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            if inst == "PIN":
                pin_nets[pin] = name
                continue
            direction = master_pins[cells[inst]].get(pin, "") if inst in cells else ""
            if direction == "OUTPUT":
                driven[(inst, pin)] = name
            else:
                net_sinks[name].append((inst, pin))
        # A wire or a patch on li1 or met5 breaks the layer rule. A via that
        # starts on li1 at a cell pin does not, and the route can begin with it.
        if re.search(r"\b(?:ROUTED|NEW)\s+(?:li1|met5)\s+\([^)]*\)\s+(?:\(|RECT\b)", item):
            failures.append("signal net %s is routed outside met1 to met4" % name)
    out_nets = {pin_nets.get("scan_out[%d]" % chain): chain for chain in range(SCAN_CHAINS)}

    def next_stage(net):
        # Buffers that repair put on the chain are followed to the next scan
        # data pin or scan output.
        queue = [net]
        seen = set()
        hits = []
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_nets:
                hits.append(("PORT", current))
            for inst, pin in net_sinks.get(current, []):
                if pin == "SCD":
                    hits.append((inst, pin))
                elif PASS_THROUGH.match(cells.get(inst, "")):
                    for output in ("X", "Y"):
                        if (inst, output) in driven:
                            queue.append(driven[(inst, output)])
        return hits

    scan_flops = {name for name, master in cells.items() if re.match(r"sky130_fd_sc_hd__s(e)?df", master)}
    stitched = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = pin_nets.get("scan_in[%d]" % chain)
        length = 0
        last = None
        while net is not None:
            hits = next_stage(net)
            flops = [hit for hit in hits if hit[0] != "PORT"]
            ports = [hit for hit in hits if hit[0] == "PORT"]
            if len(flops) == 1 and not ports:
                last = flops[0][0]
                if last in stitched:
                    failures.append("scan chain %d loops back at %s" % (chain, last))
                    break
                stitched.add(last)
                length += 1
                net = driven.get((last, "Q"))
            elif ports and not flops:
                if out_nets[ports[0][1]] != chain:
                    failures.append("scan chain %d ends at scan_out[%d]" % (chain, out_nets[ports[0][1]]))
                break
            else:
                failures.append("scan chain %d forks or stops after %d flip-flops" % (chain, length))
                break
        else:
            failures.append("scan chain %d is open after %d flip-flops" % (chain, length))
        if last and "stage1" in last:
            failures.append("scan chain %d ends on synchronizer stage %s" % (chain, last))
        lengths.append(length)
    missing = scan_flops - stitched
    if missing:
        failures.append("%d scan flip-flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    figures["scan_chain_lengths"] = lengths

    for name, value in figures.items():
        print("%-28s %s" % (name, value))
    for failure in failures[:40]:
        print("FAIL " + failure)
    if len(failures) > 40:
        print("FAIL ... and %d more" % (len(failures) - 40))
    print("floorplan check: %s, %d failures" % ("fail" if failures else "pass", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
