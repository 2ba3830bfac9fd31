#!/usr/bin/env python3
import argparse
import re
import sys

# BUFFERS
# Cells that only carry a signal: repair buffers, and the buffers and delay
# cells of synthesis.
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)\w*$")
POINT = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
PORT_POINT = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((in|out)\)$")


def read_locations(def_path):
    locations = {}
    in_components = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        sys.exit("path_breakdown: no components in %s" % def_path)
    return locations


def read_paths(report_path):
    paths = []
    current = None
    with open(report_path) as source:
        for line in source:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "points": [], "slack": None}
                paths.append(current)
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
                current["slack"] = float(line.split()[0])
                current = None
            elif "data arrival time" in line:
                current["arrived"] = True
            elif not current.get("arrived"):
                match = POINT.match(line) or PORT_POINT.match(line)
                if match:
                    fanout, delay, _, pin, cell = match.groups()
                    current["points"].append((pin, cell, float(delay), fanout))
    for path in paths:
        if path["slack"] is None or not path["points"]:
            sys.exit("path_breakdown: a path from %s has no slack or no points" % path["start"])
    return paths


def breakdown(path, locations, dbu):
    logic = buffers = wire = 0.0
    buffer_count = 0
    fanout = 0
    length = 0.0
    previous = None
    first = None
    for pin, cell, delay, fanout_text in path["points"][1:]:
        instance = pin.rsplit("/", 1)[0] if "/" in pin else None
        if fanout_text is not None:
            fanout = max(fanout, int(fanout_text))
            if BUFFER.match(cell):
                buffers += delay
                buffer_count += 1
            else:
                logic += delay
        else:
            wire += delay
        if instance is None:
            continue
        if instance not in locations:
            sys.exit("path_breakdown: %s is not in the DEF" % instance)
        point = locations[instance]
        if previous is not None:
            length += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
        previous = point
        first = first or point
    straight = (abs(previous[0] - first[0]) + abs(previous[1] - first[1])) / dbu if first else 0.0
    return logic, buffers, buffer_count, wire, fanout, length, straight


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--count", type=int, default=10, help="the worst paths to show")
    args = parser.parse_args()
    locations = read_locations(args.def_path)
    paths = sorted(read_paths(args.report), key=lambda path: path["slack"])[:args.count]
    if not paths:
        sys.exit("path_breakdown: no path in %s" % args.report)
    header = ["Slack", "Logic", "Buffers", "Wire", "Fanout", "Length um", "Straight um", "Endpoint"]
    rows = []
    for path in paths:
        logic, buffers, count, wire, fanout, length, straight = breakdown(path, locations, args.dbu)
        rows.append(["%+.3f" % path["slack"], "%.3f" % logic, "%.3f (%d)" % (buffers, count),
                     "%.3f" % wire, str(fanout), "%.0f" % length, "%.0f" % straight, path["end"]])
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)

if __name__ == "__main__":
    main()
