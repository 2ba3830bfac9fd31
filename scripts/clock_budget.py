#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys

# WIRE
# Per-micron figures of the placement estimate for clock nets (met3), and the
# trunk's non-default rule of twice the width, which halves the resistance.
WIRE_RESISTANCE = 1.567e-4      # kohm per um
WIRE_CAPACITANCE = 2.14962e-4   # pF per um
TRUNK_WIDTH_FACTOR = 2.0
MACRO_CLOCK_PIN = 0.0069        # pF, clk0 and clk1 of the SRAM view


def cell_text(liberty, name):
    start = liberty.find('cell ("%s")' % name)
    if start < 0:
        sys.exit("clock_budget: no cell %s in the Liberty file" % name)
    end = liberty.find("\n    cell (", start + 10)
    return liberty[start:end if end > 0 else len(liberty)]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


class Table:
    def __init__(self, text):
        self.slews = numbers(re.search(r'index_1\s*\("([^"]+)"\)', text).group(1))
        self.loads = numbers(re.search(r'index_2\s*\("([^"]+)"\)', text).group(1))
        rows = re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\);", text, re.S).group(1))
        self.values = [numbers(row) for row in rows]
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            sys.exit("clock_budget: table shape does not match its indices")

    def __call__(self, slew, load):
        def bracket(axis, value):
            index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            low, high = axis[index - 1], axis[index]
            return index - 1, index, (value - low) / (high - low)
        i0, i1, fi = bracket(self.slews, slew)
        j0, j1, fj = bracket(self.loads, load)
        row0 = self.values[i0][j0] + fj * (self.values[i0][j1] - self.values[i0][j0])
        row1 = self.values[i1][j0] + fj * (self.values[i1][j1] - self.values[i1][j0])
        return row0 + fi * (row1 - row0)


class Arc:
    def __init__(self, liberty, cell, output, related):
        text = cell_text(liberty, cell)
        pin = re.search(r'pin \("%s"\)(.*?)(?=\n\s*pin \(|\Z)' % output, text, re.S)
        if not pin:
            sys.exit("clock_budget: no pin %s on %s" % (output, cell))
        timing = None
        for block in re.split(r"\btiming\s*\(\s*\)", pin.group(1))[1:]:
            if re.search(r'related_pin\s*:\s*"%s"' % related, block):
                timing = block
                break
        if timing is None:
            sys.exit("clock_budget: no arc %s to %s on %s" % (related, output, cell))
        self.tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            match = re.search(r"%s\s*\(\s*\"?[\w]+\"?\s*\)\s*\{(.*?)\}" % kind, timing, re.S)
            self.tables[kind] = Table(match.group(1))

    def rise(self, slew, load):
        return self.tables["cell_rise"](slew, load), self.tables["rise_transition"](slew, load)


def input_capacitance(liberty, cell, pin):
    text = cell_text(liberty, cell)
    match = re.search(r'pin \("%s"\)\s*\{.*?\bcapacitance\s*:\s*([\d.]+)' % pin, text, re.S)
    return float(match.group(1))


def wire(length, width_factor):
    resistance = WIRE_RESISTANCE * length / width_factor
    capacitance = WIRE_CAPACITANCE * length
    return resistance, capacitance


def stage(arc, slew, length, load_pins, width_factor):
    # The driver sees the whole wire and its loads as one capacitance; the
    # wire adds its Elmore delay and degrades the slew at the far end.
    resistance, capacitance = wire(length, width_factor)
    delay, out_slew = arc.rise(slew, capacitance + load_pins)
    elmore = resistance * (capacitance / 2 + load_pins)
    far_slew = math.sqrt(out_slew ** 2 + (2.2 * elmore) ** 2)
    return delay + elmore, far_slew


def chained_hop(arc, pin_capacitance, length, width_factor, start_slew=0.3):
    slew = start_slew
    for _ in range(30):
        delay, slew_next = stage(arc, slew, length, pin_capacitance, width_factor)
        if abs(slew_next - slew) < 1e-5:
            break
        slew = slew_next
    return delay, slew


def parse_path(text):
    # NAME=L1,L2,... with an optional :PINS on a length, the clkbuf_16 inputs
    # at the far end of that segment (1 if not given).
    name, separator, lengths = text.partition("=")
    if not separator or not name or not lengths:
        sys.exit("clock_budget: --path takes NAME=L1,L2,..., not %r" % text)
    segments = []
    for item in lengths.split(","):
        length, _, pins = item.partition(":")
        try:
            segments.append((float(length), int(pins) if pins else 1))
        except ValueError:
            sys.exit("clock_budget: can't read segment %r of path %s" % (item, name))
    return name, segments


def parse_net(text):
    length, _, taps = text.partition(":")
    try:
        return float(length), int(taps)
    except ValueError:
        sys.exit("clock_budget: --driver takes [NAME=]LENGTH:TAPS, not %r" % text)


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def path_budget(name, segments, driver_net, gated, cells, pin_delay, pin_slew):
    trunk, leaf, gate, trunk_pin, leaf_pin, flop_pin = cells
    trunk_length = sum(length for length, _ in segments)
    hops = len(segments)
    print("%s: %.0f um of trunk, %d whole hops (root and %s)"
          % (name, trunk_length, hops, plural(hops - 1, "hop")))
    arrival, slew = pin_delay, pin_slew
    print("  %-46s %10.3f %8.3f" % ("root input (port driver, 40 um pin wire)", arrival, slew))

    # TRUNK
    for index, (length, pins) in enumerate(segments):
        delay, slew = stage(trunk, slew, length, pins * trunk_pin, TRUNK_WIDTH_FACTOR)
        arrival += delay
        point = "driver input" if index == hops - 1 else "hop %d input" % (index + 1)
        cell = "root" if index == 0 else "hop %d" % index
        print("  %-46s %10.3f %8.3f" % ("%s (%s, %.0f um, %s)" % (point, cell, length, plural(pins, "input")),
                                       arrival, slew))

    # DRIVER AND LEVELS BELOW
    # The tap and the leaf are the plain budget's tap buffer and second leaf
    # level. The driver's taps count as clkbuf_16 inputs, the largest size
    # that the balance leaves them.
    wire_length, taps = driver_net
    levels = [("tap input", "driver, %.0f um, %s" % (wire_length, plural(taps, "tap")), trunk, wire_length,
               taps * trunk_pin)]
    if gated:
        levels.append(("gate input", "tap, 200 um, 8 gates", trunk, 200.0, 8 * leaf_pin))
        levels.append(("leaf input", "gate, 20 um, 1 buffer", gate, 20.0, trunk_pin))
    else:
        levels.append(("leaf input", "tap, 200 um, 8 leaves", trunk, 200.0, 8 * leaf_pin))
    levels.append(("latest sink", "leaf, 80 um, 24 flops", leaf, 80.0, 24 * flop_pin))
    for point, label, arc, length, load in levels:
        delay, slew = stage(arc, slew, length, load, 1.0)
        arrival += delay
        print("  %-46s %10.3f %8.3f" % ("%s (%s)" % (point, label), arrival, slew))
    return trunk_length, hops, arrival


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reach", type=float, default=4100.0, help="um from the clk_core pin to the farthest sink")
    parser.add_argument("--hop", type=float, default=900.0)
    parser.add_argument("--path", action="append", default=[],
                        help="NAME=L1,L2,...: segment lengths in um from the root buffer's output, each with an "
                             "optional :PINS for the clkbuf_16 inputs at its end")
    parser.add_argument("--driver", action="append", default=[],
                        help="[NAME=]LENGTH:TAPS: the region driver's net to its taps, for one path or for all "
                             "(default 800:11)")
    parser.add_argument("--gated", action="append", default=[],
                        help="NAME of a path with a clock gate between its taps and its leaves (records, "
                             "divided and scan clocks)")
    args = parser.parse_args()
    with open(args.liberty) as source:
        liberty = source.read()

    trunk = Arc(liberty, "sky130_fd_sc_hd__clkbuf_16", "X", "A")
    leaf = Arc(liberty, "sky130_fd_sc_hd__clkbuf_8", "X", "A")
    gate = Arc(liberty, "sky130_fd_sc_hd__sdlclkp_4", "GCLK", "CLK")
    trunk_pin = input_capacitance(liberty, "sky130_fd_sc_hd__clkbuf_16", "A")
    leaf_pin = input_capacitance(liberty, "sky130_fd_sc_hd__clkbuf_8", "A")
    flop_pin = input_capacitance(liberty, "sky130_fd_sc_hd__sdfxtp_1", "CLK")
    macro_pin = MACRO_CLOCK_PIN
    gate_delay, _ = stage(gate, 0.3, 20.0, trunk_pin, 1.0)
    pin_delay, pin_slew = stage(Arc(liberty, "sky130_fd_sc_hd__buf_4", "X", "A"), 0.3, 40.0, trunk_pin, 1.0)

    # PATHS
    if args.path:
        driver_nets = {}
        default_net = (800.0, 11)
        for text in args.driver:
            name, separator, net = text.rpartition("=")
            if separator:
                driver_nets[name] = parse_net(net)
            else:
                default_net = parse_net(net)
        paths = [parse_path(text) for text in args.path]
        unknown = (set(driver_nets) | set(args.gated)) - {name for name, _ in paths}
        if unknown:
            sys.exit("clock_budget: no --path for %s" % ", ".join(sorted(unknown)))
        cells = (trunk, leaf, gate, trunk_pin, leaf_pin, flop_pin)
        summary = []
        print("  %-46s %10s %8s" % ("point (stage that drives it)", "arrival ns", "slew ns"))
        for name, segments in paths:
            summary.append((name,) + path_budget(name, segments, driver_nets.get(name, default_net),
                                                  name in args.gated, cells, pin_delay, pin_slew))
            print()
        print("%-14s %8s %11s %14s" % ("path", "trunk um", "whole hops", "latest sink ns"))
        for name, trunk_length, hops, arrival in summary:
            print("%-14s %8.0f %11d %14.3f" % (name, trunk_length, hops, arrival))
        return 0

    # HOPS
    print("clkbuf_16 hop with chained slews, slow corner, twice-width wire")
    print("%8s %10s %10s %10s" % ("hop um", "delay ns", "slew ns", "ns per mm"))
    for length in (300, 500, 700, 900, 1100, 1300, 1600):
        delay, slew = chained_hop(trunk, trunk_pin, length, TRUNK_WIDTH_FACTOR)
        print("%8.0f %10.3f %10.3f %10.3f" % (length, delay, slew, 1000 * delay / length))

    # BUDGET
    # Pin, root buffer, trunk hops over the reach, then either a macro's
    # own buffer or a tap and two levels of leaf buffers.
    hop_delay, hop_slew = chained_hop(trunk, trunk_pin, args.hop, TRUNK_WIDTH_FACTOR)
    rows = []
    rows.append(("port driver and pin wire", pin_delay, pin_slew))
    root_delay, root_slew = stage(trunk, pin_slew, args.hop, trunk_pin, TRUNK_WIDTH_FACTOR)
    rows.append(("root buffer, first hop", root_delay, root_slew))
    hops = max(0, math.ceil(args.reach / args.hop) - 1)
    rows.append(("%d further hops of %.0f um" % (hops, args.hop), hops * hop_delay, hop_slew))
    trunk_end = sum(row[1] for row in rows)
    macro_delay, macro_slew = stage(leaf, hop_slew, 150.0, macro_pin, 1.0)
    tap_delay, tap_slew = stage(trunk, hop_slew, 200.0, 8 * leaf_pin, 1.0)
    level_delay, level_slew = stage(leaf, tap_slew, 120.0, 4 * leaf_pin, 1.0)
    last_delay, last_slew = stage(leaf, level_slew, 80.0, 24 * flop_pin, 1.0)
    print("%-40s %7.3f ns" % ("divider gate into a root buffer", gate_delay))
    for label, delay, slew in rows:
        print("%-40s %7.3f ns  slew %.3f" % (label, delay, slew))
    print("%-40s %7.3f ns" % ("trunk end at %.0f um" % args.reach, trunk_end))
    print("%-40s %7.3f ns  slew %.3f  arrival %.3f" % ("macro buffer and pin", macro_delay, macro_slew,
                                                          trunk_end + macro_delay))
    print("%-40s %7.3f ns  slew %.3f" % ("tap buffer, 8 leaf buffers", tap_delay, tap_slew))
    print("%-40s %7.3f ns  slew %.3f" % ("first leaf level, 4 buffers", level_delay, level_slew))
    print("%-40s %7.3f ns  slew %.3f  arrival %.3f" % ("second leaf level, 24 flops", last_delay, last_slew,
                                                          trunk_end + tap_delay + level_delay + last_delay))
    return 0


if __name__ == "__main__":
    sys.exit(main())
