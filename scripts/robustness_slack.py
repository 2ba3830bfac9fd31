#!/usr/bin/env python3
"""Table of the robustness copies' sign-off slack check and channel report.

Each copy folder holds signoff/report.json, written by the sign-off's
electrical, slack and clocks checks, and 7_channels.rpt in the level's
reports folder under src/, written by the channel report. The table gives each copy's check results,
its worst setup and hold per mode over the corners, and its widest channel
edge. The script exits 1 when a copy fails a check or misses setup or hold,
and 2 when a file is missing or a line can't be read, so that neither passes
as a clean copy. The widest channel edge is given, not judged: the 80% bound
holds for the release build.
"""
import argparse
import json
import math
import os
import re
import sys

CHECKS = ("electrical", "slack", "clocks")
MODES = ("func", "shift")


class Unreadable(Exception):
    pass


def read_signoff(folder):
    path = os.path.join(folder, "signoff", "report.json")
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % path)
    with open(path) as source:
        report = json.load(source)
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise Unreadable("%s: no checks" % path)
    status = {}
    for name in CHECKS:
        entry = checks.get(name)
        if not isinstance(entry, dict) or "status" not in entry:
            raise Unreadable("%s: no result of %s" % (path, name))
        status[name] = entry["status"]
    figures = report.get("figures", {})
    worst = {}
    for mode in MODES:
        for kind in ("setup", "hold"):
            values = []
            pattern = re.compile(r"^%s_slack_%s_(\w+)_ns$" % (kind, mode))
            for key, value in figures.items():
                if pattern.match(key):
                    if not isinstance(value, (int, float)) or not math.isfinite(value):
                        raise Unreadable("%s: %s is not a number" % (path, key))
                    values.append(value)
            if len(values) != 3:
                raise Unreadable("%s: %d corners of %s slack in %s, not 3" % (path, len(values), kind, mode))
            worst[(mode, kind)] = min(values)
    return status, worst


def read_channels(folder, reports):
    path = os.path.join(folder, "src", reports, "7_channels.rpt")
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % path)
    widest = None
    lines = open(path).read().splitlines()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) in (6, 7) and fields[5].endswith("%") and fields[6:] in ([], ["over"]):
            value = float(fields[5][:-1])
            if widest is None or value > widest[0]:
                widest = (value, "%s %s" % (fields[0], fields[1]))
        elif line.startswith("nets with guides") or line in ("PASS", "FAIL"):
            continue
        else:
            raise Unreadable("%s: unread line: %s" % (path, line))
    if widest is None:
        raise Unreadable("%s: no channel edge" % path)
    return widest


def read_region(folder, reports):
    path = os.path.join(folder, "src", reports, "7_east_region.rpt")
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % path)
    worst = {}
    over = 0
    verdict = None
    for line in open(path).read().splitlines():
        fields = line.split()
        if fields[:1] in (["horizontal"], ["vertical"]) and len(fields) >= 9:
            over += int(fields[4])
            share = re.search(r"(\d+)% at \(", line)
            if not share:
                raise Unreadable("%s: unread line: %s" % (path, line))
            worst[fields[0]] = int(share.group(1))
        elif line.startswith("region report: "):
            verdict = line.split(": ", 1)[1]
    if set(worst) != {"horizontal", "vertical"} or verdict is None:
        raise Unreadable("%s: no demand of both directions or no verdict" % path)
    return "%d%% H, %d%% V, %d over" % (worst["horizontal"], worst["vertical"], over), verdict == "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", action="append", default=[], help="NAME=FOLDER")
    parser.add_argument("--reports", default="build/flow/reports",
                        help="the level's reports folder inside a copy's source tree")
    parser.add_argument("--region", action="store_true",
                        help="add the east region's worst gcell from the region report")
    args = parser.parse_args()
    if not args.copy:
        print("robustness_slack: no copy given", file=sys.stderr)
        return 2
    rows = []
    code = 0
    for entry in args.copy:
        name, folder = entry.split("=", 1)
        try:
            status, worst = read_signoff(folder)
            widest = read_channels(folder, args.reports)
            region, region_pass = read_region(folder, args.reports) if args.region else (None, True)
        except (Unreadable, OSError, ValueError) as error:
            print("robustness_slack: %s: %s" % (name, error), file=sys.stderr)
            rows.append([name] + ["no result"] * (9 if args.region else 8) + ["FAIL"])
            code = 2
            continue
        failed = any(status[check] != "pass" for check in CHECKS)
        failed = failed or any(value < 0 for value in worst.values()) or not region_pass
        if failed and code == 0:
            code = 1
        rows.append([name] + [status[check] for check in CHECKS]
                    + ["%+.3f" % worst[(mode, kind)] for mode in MODES for kind in ("setup", "hold")]
                    + ["%.1f%% (%s)" % widest] + ([region] if args.region else [])
                    + ["FAIL" if failed else "pass"])
    header = ["Copy", "electrical", "slack", "clocks", "func setup", "func hold", "shift setup",
              "shift hold", "Widest channel edge"] + (["East region, worst gcell"] if args.region else []) + ["Result"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()
    print("Setup and hold are the worst of the slow, typical and fast corners of each mode in the sign-off's")
    print("slack check; the widest edge is from the channel report on the copy's global routes.")
    return code


if __name__ == "__main__":
    sys.exit(main())
