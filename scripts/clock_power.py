#!/usr/bin/env python3
import argparse
import math
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")


def fail(message):
    print("clock_power: %s" % message, file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser(description="Clock network share of the power of a sign-off power check.")
parser.add_argument("--instances", required=True, help="instances.tsv of the power check")
parser.add_argument("--cells", required=True, help="clock tree cells, one instance name a line")
arguments = parser.parse_args()

# CLOCK CELLS
try:
    with open(arguments.cells) as cell_file:
        names = [line.strip() for line in cell_file if line.strip()]
except OSError as error:
    fail(error)
clock_cells = set(names)
if not clock_cells:
    fail("no clock cell in %s" % arguments.cells)
if len(clock_cells) != len(names):
    fail("%s lists %d names, of which %d differ" % (arguments.cells, len(names), len(clock_cells)))

# INSTANCE POWER
clock = [0.0] * len(PARTS)
total = [0.0] * len(PARTS)
found = set()
instances = 0
try:
    with open(arguments.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            fail("%s: header %s, not %s" % (arguments.instances, " ".join(header), " ".join(COLUMNS)))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError("%d fields, not %d" % (len(fields), len(COLUMNS)))
                powers = [float(field) for field in fields[2:]]
                if not all(math.isfinite(power) for power in powers):
                    raise ValueError("a power that is not a finite number")
            except ValueError as error:
                fail("%s: line %d: %s: %s" % (arguments.instances, number, error, line.rstrip()))
            instances += 1
            total = [sum(pair) for pair in zip(total, powers)]
            if fields[0] in clock_cells:
                if fields[0] in found:
                    fail("%s: line %d: %s again" % (arguments.instances, number, fields[0]))
                found.add(fields[0])
                clock = [sum(pair) for pair in zip(clock, powers)]
except OSError as error:
    fail(error)

missing = sorted(clock_cells - found)
if missing:
    fail("%d clock cells are not in %s, first %s" % (len(missing), arguments.instances, missing[0]))
if total[-1] <= 0.0:
    fail("%s: total power %g W" % (arguments.instances, total[-1]))

# SHARE
print("Clock network: %d cells of %s" % (len(clock_cells), arguments.cells))
print("All instances: %d of %s" % (instances, arguments.instances))
print()
print("%-10s %12s %12s %10s" % ("Part", "Clock (mW)", "All (mW)", "Share (%)"))
for part, clock_power, all_power in zip(PARTS, clock, total):
    share = "%10.2f" % (100.0 * clock_power / all_power) if all_power > 0.0 else "%10s" % "-"
    print("%-10s %12.3f %12.3f %s" % (part, 1e3 * clock_power, 1e3 * all_power, share))
