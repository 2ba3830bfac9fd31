#!/usr/bin/env python3
import math
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
STATUSES = ("pass", "FAIL", "info")

# Unit of each figure. Figures in whole numbers have their limits in whole
# numbers too.
UNITS = {
    "skew": "ns",
    "insertion": "ns",
    "earliest": "ns",
    "region-earliest": "ns",
    "region-latest": "ns",
    "port-earliest": "ns",
    "port-mean": "ns",
    "port-latest": "ns",
    "crossing": "ns",
    "levels": "levels",
    "level-sinks": "sinks",
    "no-region-driver": "sinks",
    "unknown-region": "sinks",
    "clock-cells": "cells",
    "clock-area": "um2",
    "record-gate-load": "pF",
    "record-gates": "cells",
    "record-gate-copies": "cells",
}
WHOLE = ("levels", "sinks", "cells")


def number(text, whole):
    if whole:
        if not text.isdigit():
            raise ValueError("not a whole number: %s" % text)
        return int(text)
    value = float(text)
    if not math.isfinite(value):
        raise ValueError("not a finite number: %s" % text)
    return value


def clock_name(figure, clock):
    if figure.startswith("port-"):
        interface, name = clock.split(":", 1)
        return "%s ports, %s" % (interface, name)
    if figure in ("levels", "region-earliest", "region-latest"):
        return "%s region" % clock
    if figure == "level-sinks":
        region, levels = clock.split(":", 1)
        return "%s region, %s level%s" % (region, levels, "" if levels == "1" else "s")
    if figure.startswith("clock-") and ":" in clock:
        tree, kind = clock.split(":", 1)
        return "%s, %s cells" % (tree, kind)
    return clock.replace(">", " to ")


rows = []
for index, line in enumerate(sys.stdin, 1):
    if not line.strip():
        continue
    fields = line.split()
    try:
        if len(fields) != 7:
            raise ValueError("%d fields, not 7" % len(fields))
        mode, corner, figure, clock, value, limit, status = fields
        if mode not in MODES or corner not in CORNERS or status not in STATUSES:
            raise ValueError("unknown mode, corner or result")
        if figure not in UNITS:
            raise ValueError("unknown figure")
        whole = UNITS[figure] in WHOLE
        # A region of the level table without sinks has no count to show.
        if value != "-" or figure != "levels" or status != "FAIL":
            number(value, whole)
        if (limit == "-") != (status == "info"):
            raise ValueError("a limit goes with pass or FAIL, and none with info")
        if limit != "-":
            number(limit, whole)
        if (figure.startswith("port-") or figure == "level-sinks") and ":" not in clock:
            raise ValueError("no colon in %s" % clock)
    except ValueError as error:
        sys.exit("clock_table: line %d: %s: %s" % (index, error, line.rstrip()))
    rows.append(fields)
if not rows:
    sys.exit("clock_table: no results")

header = ("Mode", "Corner", "Figure", "Clock", "Value", "Limit", "Unit", "Result")
cells = [header]
for mode, corner, figure, clock, value, limit, status in rows:
    cells.append((mode, corner, figure, clock_name(figure, clock), value, limit, UNITS[figure], status))
widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
for index, row in enumerate(cells):
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if index == 0:
        print(rule)
print(rule)
