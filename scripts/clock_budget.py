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

    def fall(self, slew, load):
        return self.tables["cell_fall"](slew, load), self.tables["fall_transition"](slew, load)


def input_capacitance(liberty, cell, pin):
    text = cell_text(liberty, cell)
    match = re.search(r'pin \("%s"\)\s*\{.*?\bcapacitance\s*:\s*([\d.]+)' % pin, text, re.S)
    return float(match.group(1))


def wire(length, width_factor, figures=None):
    unit_resistance, unit_capacitance = figures or (WIRE_RESISTANCE, WIRE_CAPACITANCE)
    resistance = unit_resistance * length / width_factor
    capacitance = unit_capacitance * length
    return resistance, capacitance


def stage(arc, slew, length, load_pins, width_factor, figures=None, edge="rise"):
    # The driver sees the whole wire and its loads as one capacitance; the
    # wire adds its Elmore delay and degrades the slew at the far end.
    resistance, capacitance = wire(length, width_factor, figures)
    delay, out_slew = getattr(arc, edge)(slew, capacitance + load_pins)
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


# TRUNKS
# Wire figures a um of each trunk rule. The present figures take the clock
# layer of the placement estimate (met3) at half the resistance. The 2W
# met3/met4 rule also halves the resistance, and its hops run both ways, on
# met3 across and met4 up, so it takes the mean capacitance of the two
# layers. Release 1.3's seven extracted trunk nets, which carry the rule,
# came to 1.38 to 2.04e-4 pF/um, 1.79e-4 on average.
MET4_CAPACITANCE = 1.48128e-4   # pF per um
PRESENT_WIRE = (WIRE_RESISTANCE / TRUNK_WIDTH_FACTOR, WIRE_CAPACITANCE)
RULE_WIRE = (WIRE_RESISTANCE / TRUNK_WIDTH_FACTOR, (WIRE_CAPACITANCE + MET4_CAPACITANCE) / 2)
LATE_DERATE = 1.05              # late cell and net derate of the constraints
SLEW_LIMIT = 0.5                # ns, clock transition limit of the constraints
TARGET = 3.0                    # ns, latest clk_core sink on the estimate


class Trunk:
    """Repeaters of one kind over a wire rule. A hop is one clkbuf_16, or two
    clkinv_16 that each drive half of it, so that the polarity holds."""

    def __init__(self, name, arc, pin, figures, stages):
        self.name, self.arc, self.pin, self.figures, self.stages = name, arc, pin, figures, stages

    def hop(self, slew, length, end_load):
        # Returns the delay and the slew at the far end of one hop, whose
        # last stage drives end_load.
        delay = 0.0
        for index in range(self.stages):
            load = end_load if index == self.stages - 1 else self.pin
            edge = "fall" if self.stages == 2 and index == 0 else "rise"
            step, slew = stage(self.arc, slew, length / self.stages, load, 1.0, self.figures, edge)
            delay += step
        return LATE_DERATE * delay, slew

    def chained(self, length):
        slew = 0.3
        for _ in range(30):
            delay, next_slew = self.hop(slew, length, self.pin)
            if abs(next_slew - slew) < 1e-5:
                break
            slew = next_slew
        return delay, slew


def pin_arrival(port, root_pin):
    # The timer counts a clock from its pin, and adds only the part of the
    # port driver's delay that its load causes.
    loaded, slew = stage(port, 0.01, 40.0, root_pin, 1.0)
    unloaded, _ = port.rise(0.01, 0.0)
    return LATE_DERATE * (loaded - unloaded), slew


class Reach:
    """A kind of sink: its distance from the pin, how far short of it the
    region drivers stand, the driver and two levels below it, each an (arc,
    wire um, load pF) from the driver input on, and how far the budget stood
    above the placement estimate of release 1.3 for such sinks."""

    def __init__(self, name, distance, below, levels, excess):
        self.name, self.distance, self.below, self.levels = name, distance, below, levels
        self.excess = excess


def sink_arrival(trunk, start, reach, distance, hop_length, drivers, driver_pin, trunk_scale=1.0):
    # The trunk runs from the pin to the region drivers in as few equal hops
    # as hop_length allows. The last hop ends at the inputs of the clkbuf_16
    # drivers that stand side by side there. trunk_scale scales the hops'
    # delay only, and the trunk's own delay comes back last.
    arrival, slew = start
    length = max(distance - reach.below, 1.0)
    hops = max(1, math.ceil(length / hop_length - 1e-9))
    worst_slew = 0.0
    trunk_delay = 0.0
    for index in range(hops):
        end_load = drivers * driver_pin if index == hops - 1 else trunk.pin
        delay, slew = trunk.hop(slew, length / hops, end_load)
        trunk_delay += delay
        worst_slew = max(worst_slew, slew)
    arrival += trunk_scale * trunk_delay
    for arc, wire_length, load in reach.levels:
        delay, slew = stage(arc, slew, wire_length, load, 1.0)
        arrival += LATE_DERATE * delay
    return arrival, hops * trunk.stages + len(reach.levels), worst_slew, trunk_delay


def reach_at(trunk, start, reach, hops, hop_length, drivers, driver_pin, target, trunk_scale=1.0):
    # The longest distance at which the latest sink is at the target over
    # this many hops of at most hop_length, or None if none is.
    low, high = reach.below + 1.0, reach.below + hops * hop_length
    if sink_arrival(trunk, start, reach, low, hop_length, drivers, driver_pin, trunk_scale)[0] > target:
        return None
    for _ in range(50):
        middle = (low + high) / 2
        arrival = sink_arrival(trunk, start, reach, middle, (middle - reach.below) / hops + 1e-6, drivers,
                               driver_pin, trunk_scale)[0]
        if arrival <= target:
            low = middle
        else:
            high = middle
    return low


def sink_kinds(registers, macros, trunk, leaf, trunk_pin, leaf_pin, flop_pin):
    # The levels below the drivers are those of release 1.3's placement. Its
    # drain drivers drove 2 or 3 taps over 340 to 1,185 um and stood about
    # 270 um from their farthest register, its taps drove about 5 leaves over
    # 190 um and its leaves 24 flip-flops over 100 um. Its field drivers
    # drove 2 taps over about 1,150 um and stood up to 750 um from their
    # farthest macro clock pin, and its field leaves drove 1 or 2 macro pins.
    # On that placement the budget came 0.07 ns after the estimate's latest
    # drain register (3.092 against 3.024 ns) and at least 0.13 ns after the
    # field's macro pins, whose taps the balance had slowed (2.911 against
    # 2.78 to 2.87 ns).
    return [
        Reach("registers", registers, 300.0, [(trunk, 1000.0, 3 * trunk_pin), (trunk, 200.0, 5 * leaf_pin),
                                              (leaf, 100.0, 24 * flop_pin)], 0.07),
        Reach("macro pins", macros, 750.0, [(trunk, 1150.0, 2 * trunk_pin), (trunk, 50.0, 2 * leaf_pin),
                                            (leaf, 90.0, 2 * MACRO_CLOCK_PIN)], 0.13),
    ]


def compare_trunks(args, liberty, cells):
    trunk, leaf, trunk_pin, leaf_pin, flop_pin, port = cells
    inverter = Arc(liberty, "sky130_fd_sc_hd__clkinv_16", "Y", "A")
    inverter_pin = input_capacitance(liberty, "sky130_fd_sc_hd__clkinv_16", "A")
    trunks = [
        Trunk("clkbuf_16 hops, present wire figures", trunk, trunk_pin, PRESENT_WIRE, 1),
        Trunk("clkbuf_16 hops, 2W met3/met4 rule", trunk, trunk_pin, RULE_WIRE, 1),
        Trunk("clkinv_16 pairs, 2W met3/met4 rule", inverter, inverter_pin, RULE_WIRE, 2),
    ]

    reaches = sink_kinds(args.registers, args.macros, trunk, leaf, trunk_pin, leaf_pin, flop_pin)
    print("Trunks at the slow corner with chained slews and the %.2f late derate, counted from the clk_core pin."
          % LATE_DERATE)
    print("%d region drivers stand side by side at the end of the trunk, %.0f um short of the farthest register"
          % (args.drivers, reaches[0].below))
    print("and %.0f um short of the farthest macro clock pin. Each arrival gives the cells from the pin."
          % reaches[1].below)
    best = None
    fastest = None
    for candidate in trunks:
        start = pin_arrival(port, candidate.pin)
        print()
        print(candidate.name)
        header = "%8s %9s %8s %9s" % ("hop um", "hop ns", "slew ns", "ns a mm")
        for reach in reaches:
            header += " %20s" % ("%s %.1f mm" % (reach.name, reach.distance / 1000))
        print(header)
        for hop_length in args.hops:
            delay, slew = candidate.chained(hop_length)
            row = "%8.0f %9.3f %8.3f %9.3f" % (hop_length, delay, slew, 1000 * delay / hop_length)
            results = [sink_arrival(candidate, start, reach, reach.distance, hop_length, args.drivers, trunk_pin)
                       for reach in reaches]
            for arrival, count, _, _ in results:
                row += " %11.3f ns, %2d" % (arrival, count)
            within = max([slew] + [worst for _, _, worst, _ in results]) <= SLEW_LIMIT
            fits = all(count == args.cells for _, count, _, _ in results)
            notes = ([] if within else ["over the slew limit"]) + ([] if fits else ["not %d cells" % args.cells])
            print(row + ("  " + ", ".join(notes) if notes else ""))
            latest = max(arrival for arrival, _, _, _ in results)
            if within and fits and (best is None or latest < best[0] - 1e-6):
                best = (latest, candidate, hop_length)
            if within and (fastest is None or latest < fastest[0] - 1e-6):
                fastest = (latest, candidate, hop_length, max(count for _, count, _, _ in results))
    print()
    if best is None:
        print("no trunk gives %d cells to every sink within the %.2f ns slew limit" % (args.cells, SLEW_LIMIT))
        return 1
    latest, chosen, chosen_hop = best
    print("fastest within the %.2f ns slew limit: %s, hops of %.0f um, latest sink %.3f ns with %d cells"
          % (SLEW_LIMIT, fastest[1].name, fastest[2], fastest[0], fastest[3]))
    print("best with %d cells within the %.2f ns slew limit: %s, hops of %.0f um, latest sink %.3f ns"
          % (args.cells, SLEW_LIMIT, chosen.name, chosen_hop, latest))

    # REACH BUDGET
    # The root and two hops, then the driver, a tap and a leaf: the distances
    # at which the latest sink comes at the target, on the budget and on the
    # estimate that release 1.3 gives it.
    start = pin_arrival(port, chosen.pin)
    hops = (args.cells - len(reaches[0].levels)) // chosen.stages
    print()
    print("reach at which the latest sink comes at %.1f ns over %d hops of at most %.0f um:"
          % (TARGET, hops, chosen_hop))
    print("  %-12s %10s %22s" % ("sinks", "budget", "estimate of release 1.3"))
    for reach in reaches:
        figures = []
        for target in (TARGET, TARGET + reach.excess):
            distance = reach_at(chosen, start, reach, hops, chosen_hop, args.drivers, trunk_pin, target)
            figures.append("none" if distance is None else "%.0f um" % distance)
        print("  %-12s %10s %22s" % (reach.name, figures[0], "%s (%.2f ns less)" % (figures[1], reach.excess)))
    return 0

# CALIBRATION
# The region lines of the routed clock report (func, slow corner) give each
# region's earliest and latest sink. Every sink of a region must arrive by
# its latest line, so each kind of sink is calibrated on its farthest sink in
# the final DEF against the latest line of its regions: the drain's
# registers, east of the field, on the register levels, and the field's
# macro clock pins and read registers, which hang on the field drivers, on
# the macro levels. The regions near the pin are balanced to the far ones,
# so they say nothing about what a millimetre costs.
CALIBRATED_KINDS = {"drain": "registers", "field_south": "macro pins", "field_middle": "macro pins",
                    "field_north": "macro pins"}
REGION_LINE = re.compile(r"^region (\w+) (\w+) (\w+) ([\d.]+) (earliest|latest) (\S+) (\S+) (\S+)\s*$")
CLOCKED = re.compile(r"sky130_fd_sc_hd__(s?e?df\w+|dl\w+|sdlclkp\w+)$")
READ_REGISTER = re.compile(r"u_pool\.read_q\\?\[")


def far_sinks(def_path, lef_paths):
    # The farthest register east of the macro field and the farthest macro
    # clock pin or read register from the clk_core pin.
    import check_floorplan
    masters, _, pin_points = check_floorplan.read_lef(lef_paths)
    registers, field, macros = [], [], []
    clock_pin = None
    section = None
    statement = ""
    dbu = None
    with open(def_path) as source:
        for line in source:
            if dbu is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = float(match.group(1))
                continue
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "PINS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "PINS":
                if re.match(r"\s*-\s+clk_core\s", text):
                    match = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    clock_pin = (float(match.group(1)) / dbu, float(match.group(2)) / dbu)
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s+(\w+)", text, re.S)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            width, height, cell_class = masters[master]
            x, y = float(x) / dbu, float(y) / dbu
            if cell_class == "BLOCK":
                macros.append((x + width, None))
                for terminal in ("clk0", "clk1"):
                    pin_x, pin_y = pin_points[master][terminal]
                    if orientation in ("FS", "S"):
                        pin_y = height - pin_y
                    if orientation in ("FN", "S"):
                        pin_x = width - pin_x
                    field.append(("%s/%s" % (name, terminal), x + pin_x, y + pin_y))
            elif CLOCKED.match(master):
                place = (name, x + width / 2, y + height / 2)
                (field if READ_REGISTER.search(name) else registers).append(place)
    if dbu is None or clock_pin is None or not macros:
        sys.exit("clock_budget: %s gives no units, no placed clk_core pin or no macro" % def_path)
    field_east = max(east for east, _ in macros)

    def farthest(places):
        if not places:
            sys.exit("clock_budget: %s has no such sink" % def_path)
        return max((abs(x - clock_pin[0]) + abs(y - clock_pin[1]), name) for name, x, y in places)
    return {"registers": farthest([place for place in registers if place[1] > field_east]),
            "macro pins": farthest(field)}, clock_pin


def calibrate(args, liberty, cells):
    trunk_arc, leaf, trunk_pin, leaf_pin, flop_pin, port = cells
    trunk = Trunk("clkbuf_16 hops, 2W met3/met4 rule", trunk_arc, trunk_pin, RULE_WIRE, 1)
    start = pin_arrival(port, trunk.pin)
    kinds = {reach.name: reach for reach in sink_kinds(0.0, 0.0, trunk_arc, leaf, trunk_pin, leaf_pin, flop_pin)}
    hops = (args.cells - 3) // trunk.stages
    length = 1300.0

    latest = {}
    with open(args.calibrate) as source:
        for text in source:
            match = REGION_LINE.match(text)
            if not match or match.group(1) != "func" or match.group(2) != "slow" or match.group(5) != "latest":
                continue
            region, time = match.group(3), float(match.group(4))
            kind = CALIBRATED_KINDS.get(region)
            if kind and (kind not in latest or time > latest[kind][0]):
                latest[kind] = (time, region)
            latest.setdefault(region, (time, region))
    missing = sorted(set(CALIBRATED_KINDS) - set(latest))
    if missing:
        sys.exit("clock_budget: no latest region line of func slow for %s in %s" % (", ".join(missing), args.calibrate))
    far, clock_pin = far_sinks(args.def_file, args.lef)

    target = args.plan_insertion - args.margin
    per_mm = 1000 * trunk.chained(length)[0] / length
    print("Routed clock report at the slow corner against the budget (%s, %d cells from the pin)," % (trunk.name,
                                                                                                   args.cells))
    print("at the farthest sink of each kind from the clk_core pin at (%.2f, %.2f) um. The budget's hops" % clock_pin)
    print("are scaled to meet the latest routed arrival there, and the reach is where the scaled budget")
    print("comes at %.2f ns, the plan's %.2f ns less a margin of %.2f ns." % (target, args.plan_insertion, args.margin))
    print("%-11s %7s %-16s %9s %9s %7s %10s %8s  %s" % ("sinks", "um", "latest", "routed ns", "budget ns", "scale",
                                                        "ns a mm", "reach", "farthest sink"))
    failed = False
    for name in ("registers", "macro pins"):
        distance, sink = far[name]
        time, region = latest[name]
        reach = kinds[name]
        arrival, _, _, trunk_delay = sink_arrival(trunk, start, reach, distance, (distance - reach.below) / hops + 1e-6,
                                                  args.drivers, trunk_pin)
        scale = (time - (arrival - trunk_delay)) / trunk_delay
        distance_at = reach_at(trunk, start, reach, hops, length, args.drivers, trunk_pin, target, scale)
        failed = failed or distance_at is None
        print("%-11s %7.0f %-16s %9.3f %9.3f %7.3f %10.3f %8s  %s" % (
            name, distance, region, time, arrival, scale, scale * per_mm,
            "none" if distance_at is None else "%.0f" % distance_at, sink))
    print("ns a mm is the scaled cost of a %.1f mm hop, against the budget's %.3f." % (length / 1000, per_mm))
    return 1 if failed else 0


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
    parser.add_argument("--trunks", action="store_true",
                        help="compare the trunks over the reach of --registers and --macros")
    parser.add_argument("--registers", type=float, default=3400.0, help="um from the pin to the farthest register")
    parser.add_argument("--macros", type=float, default=4200.0, help="um from the pin to the farthest macro clock pin")
    parser.add_argument("--hops", type=float, nargs="+", default=[700.0, 900.0, 1100.0, 1300.0, 1500.0])
    parser.add_argument("--drivers", type=int, default=4, help="region drivers at the end of the trunk")
    parser.add_argument("--cells", type=int, default=6, help="cells from the pin to every sink")
    parser.add_argument("--calibrate", metavar="LOG",
                        help="the routed clock report's func slow log, whose region lines calibrate the budget")
    parser.add_argument("--def", dest="def_file", help="the final DEF of that layout, for --calibrate")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for --calibrate")
    parser.add_argument("--plan-insertion", type=float, default=3.3, help="ns, routed clk_core insertion of the plan")
    parser.add_argument("--margin", type=float, default=0.1, help="ns kept under the plan's insertion")
    args = parser.parse_args()
    if args.calibrate and (not args.def_file or not args.lef):
        parser.error("--calibrate needs --def and --lef")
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

    if args.trunks or args.calibrate:
        port = Arc(liberty, "sky130_fd_sc_hd__buf_4", "X", "A")
        run = calibrate if args.calibrate else compare_trunks
        return run(args, liberty, (trunk, leaf, trunk_pin, leaf_pin, flop_pin, port))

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
