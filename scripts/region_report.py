#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

from check_floorplan import read_lef

NOT_COUNTED = re.compile(r"sky130_(fd|ef)_sc_hd__(fill|decap)\w*$")
TAP = re.compile(r"sky130_fd_sc_hd__tapvpwrvgnd_\d+$")
ROW_HEIGHT = 2.72
DIRECTIONS = (("h", "horizontal"), ("v", "vertical"))


def east_region(plan):
    # The box of the east placement region (flow/regions.tcl) and the cell
    # reach that ends its rows.
    core = plan["core"]
    box = (plan["macro_field"]["east"] + plan["macro"]["halo"], core["y"], core["x"] + core["width"],
           core["y"] + core["height"])
    pin = plan["clock_pin"]
    return box, (pin["x"], pin["y"]), plan["reach"]["cell_reach_um"]


def placement(def_path, masters, box):
    # Row area, tap area and cell area inside the box. A cell counts where
    # its centre stands.
    rows = taps = cells = 0.0
    count = 0
    dbu = None
    statement = ""
    in_components = False
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    with open(def_path) as source:
        for line in source:
            if dbu is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = float(match.group(1))
                continue
            if line.startswith("ROW "):
                fields = line.split()
                x, y = float(fields[3]) / dbu, float(fields[4]) / dbu
                length = int(fields[7]) * float(fields[11]) / dbu
                if box[1] <= y < box[3]:
                    rows += max(0.0, min(x + length, box[2]) - max(x, box[0])) * ROW_HEIGHT
                continue
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            match = component.match(text)
            if not match:
                sys.exit("region_report: can't read the component %s" % text[:80])
            _, master, x, y, orientation = match.groups()
            if master not in masters:
                sys.exit("region_report: no LEF view of %s" % master)
            width, height, cell_class = masters[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x_mid, y_mid = float(x) / dbu + width / 2, float(y) / dbu + height / 2
            if cell_class == "BLOCK" or not (box[0] <= x_mid < box[2] and box[1] <= y_mid < box[3]):
                continue
            if TAP.match(master):
                taps += width * height
            elif not NOT_COUNTED.match(master):
                cells += width * height
                count += 1
    if dbu is None or not in_components:
        sys.exit("region_report: %s has no units or no components" % def_path)
    return rows, taps, cells, count


def routing(csv_path, box, pin, reach):
    # Gcells whose centre lies in the box and within the cell reach. The
    # wires are the usage less the share that the layer adjustments hold
    # back, and the real tracks are the layer capacities before it.
    figures = {key: {"wires": 0, "tracks": 0, "usage": 0, "over": 0, "adjusted_over": 0, "worst": (0.0, None)}
               for key, _ in DIRECTIONS}
    gcells = 0
    with open(csv_path) as source:
        reader = csv.DictReader(source)
        needed = {"x0", "y0", "x1", "y1"} | {"%s_%s" % (key, name) for key, _ in DIRECTIONS
                                              for name in ("demand", "capacity", "reserve")}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit("region_report: %s lacks the columns %s" % (csv_path, ", ".join(sorted(needed))))
        for row in reader:
            try:
                x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                values = {key: tuple(int(row["%s_%s" % (key, name)]) for name in ("demand", "capacity", "reserve"))
                          for key, _ in DIRECTIONS}
            except (TypeError, ValueError):
                sys.exit("region_report: can't read the gcell line %s" % ",".join(str(value) for value in row.values()))
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not (box[0] <= x < box[2] and box[1] <= y < box[3]) or abs(x - pin[0]) + abs(y - pin[1]) > reach:
                continue
            gcells += 1
            for key, (usage, capacity, reserve) in values.items():
                entry = figures[key]
                wires = max(0, usage - reserve)
                entry["wires"] += wires
                entry["tracks"] += capacity
                entry["usage"] += usage
                entry["adjusted_over"] += usage > capacity
                if capacity == 0:
                    if wires > 0:
                        entry["over"] += 1
                        entry["worst"] = (float("inf"), (x0, y0, wires, capacity))
                    continue
                entry["over"] += wires > capacity
                if wires / capacity > entry["worst"][0]:
                    entry["worst"] = (wires / capacity, (x0, y0, wires, capacity))
    return gcells, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--plan", required=True, help="floorplan.json")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--csv", help="congestion map of the global routes (scripts/congestion_map.tcl)")
    parser.add_argument("--density-limit", type=float, help="highest cell density of the region")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    with open(args.plan) as source:
        plan = json.load(source)
    masters, _, _ = read_lef(args.lef)
    box, pin, reach = east_region(plan)
    lines = []
    failures = []

    # PLACEMENT
    rows, taps, cells, count = placement(args.def_file, masters, box)
    if rows - taps <= 0:
        sys.exit("region_report: no free row area in the east region of %s" % args.def_file)
    density = cells / (rows - taps)
    lines.append("east region x %.2f to %.2f um, y %.2f to %.2f um, rows within %.0f um of clk_core"
                 % (box[0], box[2], box[1], box[3], reach))
    lines.append("placement: %d cells, %.0f um2 over %.0f um2 of rows less %.0f um2 of taps, density %.3f"
                 % (count, cells, rows, taps, density))
    if args.density_limit is not None and density > args.density_limit:
        failures.append("density %.3f is over %.3f" % (density, args.density_limit))

    # GLOBAL ROUTES
    if args.csv:
        gcells, figures = routing(args.csv, box, pin, reach)
        if gcells == 0:
            sys.exit("region_report: no gcell of %s lies in the east region" % args.csv)
        lines.append("global routes: %d gcells" % gcells)
        lines.append("%-11s %9s %9s %7s %9s %13s %15s  %s" % ("direction", "wires", "tracks", "used", "over",
                                                             "adjusted used", "adjusted over", "worst gcell"))
        for key, name in DIRECTIONS:
            entry = figures[key]
            worst, where = entry["worst"]
            place = "none" if where is None else "%.0f%% at (%.1f, %.1f) um, %d of %d tracks" % (
                100 * worst, where[0], where[1], where[2], where[3])
            lines.append("%-11s %9d %9d %6.1f%% %9d %12.1f%% %15d  %s" % (
                name, entry["wires"], entry["tracks"], 100.0 * entry["wires"] / max(entry["tracks"], 1),
                entry["over"], 100.0 * entry["usage"] / max(entry["tracks"], 1), entry["adjusted_over"], place))
            if entry["over"]:
                failures.append("%d gcells carry more %s wires than they have tracks" % (entry["over"], name))
    lines.extend("error: " + failure for failure in failures)
    lines.append("region report: %s" % ("FAIL" if failures else "pass"))
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as target:
            target.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
