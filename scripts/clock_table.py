#!/usr/bin/env python3
import sys

rows = [line.split() for line in sys.stdin if line.strip()]
header = ("Mode", "Corner", "Figure", "Clock", "Value (ns)", "Limit (ns)", "Result")
cells = [header] + [(mode, corner, figure, clock.replace(">", " to "), value, limit, status)
                    for mode, corner, figure, clock, value, limit, status in rows]
widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
for index, row in enumerate(cells):
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if index == 0:
        print(rule)
print(rule)
