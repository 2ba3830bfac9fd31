#!/usr/bin/env python3
import math
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
STATUSES = ("pass", "FAIL", "info")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError("not a finite number: %s" % text)
    return value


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
        number(value)
        if (limit == "-") != (status == "info"):
            raise ValueError("a limit goes with pass or FAIL, and none with info")
        if limit != "-":
            number(limit)
    except ValueError as error:
        sys.exit("clock_table: line %d: %s: %s" % (index, error, line.rstrip()))
    rows.append(fields)
if not rows:
    sys.exit("clock_table: no results")

header = ("Mode", "Corner", "Figure", "Clock", "Value (ns)", "Limit (ns)", "Result")
cells = [header]
for mode, corner, figure, clock, value, limit, status in rows:
    if ":" in clock:
        interface, name = clock.split(":", 1)
        clock = "%s ports, %s" % (interface, name)
    cells.append((mode, corner, figure, clock.replace(">", " to "), value, limit, status))
widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
for index, row in enumerate(cells):
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if index == 0:
        print(rule)
print(rule)
