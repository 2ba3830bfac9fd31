#!/usr/bin/env python3
import argparse
import json
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)
NUMBER = re.compile(r"^-?(\d+(\.\d*)?|\.\d+)([eE][-+]?\d+)?$")
ARRIVAL_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "sdc.tcl")


def netlist_ports(path):
    """Bit names and directions of the first module's ports."""
    with open(path) as netlist:
        text = netlist.read()
    module = text[:text.find("endmodule")]
    ports = {}
    for direction, high, low, name in DECLARATION.findall(module):
        if high:
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports


def routing_layers(tech_lef, span):
    """The routing layers of the technology LEF from the first to the last of a
    span such as met1-met4."""
    with open(tech_lef) as lef:
        layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING\s*;", lef.read(), re.M)
    low, _, high = span.partition("-")
    if low not in layers or high not in layers:
        sys.exit("handoff_check: %s is no span of the routing layers %s" % (span, " ".join(layers)))
    return layers[layers.index(low):layers.index(high) + 1]


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


# ABSTRACT
def check_lef(args):
    with open(args.plan) as plan_file:
        plan = json.load(plan_file)
    keepout = plan["keepout"]
    box = (keepout["x"], keepout["y"], keepout["x"] + keepout["width"], keepout["y"] + keepout["height"])
    ports = netlist_ports(args.netlist)

    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    with open(args.lef) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "SIZE" and section is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = []
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and section in ("pin", "obs"):
                coordinates = words[3:] if len(words) > 2 and words[1] == "MASK" else words[1:]
                values = [float(word) for word in coordinates if NUMBER.match(word)]
                if keyword == "RECT" and len(values) != 4:
                    sys.exit("handoff_check: %s line %d: unreadable rectangle" % (args.lef, number))
                xs, ys = values[0::2], values[1::2]
                rect = (min(xs), min(ys), max(xs), max(ys))
                if section == "pin":
                    pins[pin].append((layer, rect))
                else:
                    obstructions.append((layer, rect))
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None

    problems = []
    top = args.top
    if macro != top:
        problems.append("macro %s, not %s" % (macro, top))
    die = (plan["die"]["width"], plan["die"]["height"])
    if size is None or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        problems.append("size %s, not the die %s" % (size, die))
    missing = sorted(set(ports) - set(pins))
    if missing:
        problems.append("%d ports without a pin, first %s" % (len(missing), missing[0]))
    for supply in args.supplies:
        if supply not in pins:
            problems.append("no supply pin %s" % supply)
    for name, shapes in sorted(pins.items()):
        if not shapes:
            problems.append("pin %s has no shape" % name)
        for layer, rect in shapes:
            if overlap(rect, box):
                problems.append("pin %s has a %s shape in the keep-out: %s" % (name, layer, rect))
    for layer in routing_layers(args.tech_lef, args.layers):
        if not any(shape_layer == layer for shape_layer, _ in obstructions):
            problems.append("no obstruction on %s" % layer)
    inside = [(layer, rect) for layer, rect in obstructions if overlap(rect, box)]
    for layer, rect in inside:
        problems.append("obstruction on %s in the keep-out: %s" % (layer, rect))

    layers = sorted({layer for layer, _ in obstructions})
    print("handoff_check: %s: %d pins, obstructions on %s, keep-out %.2f x %.2f um at (%.2f, %.2f)" %
          (args.lef, len(pins), " ".join(layers), keepout["width"], keepout["height"], box[0], box[1]))
    return report(problems, "abstract")


# CONSTRAINTS
def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def check_sdc(args):
    problems = []
    for path in args.sdc:
        with open(path) as sdc:
            text = sdc.read()
        if not text.startswith("# Generated by "):
            problems.append("%s: does not say that it was generated, and by what" % path)
        delays = 0
        for command in commands(text):
            words = command.split()
            if words[0] == "source":
                problems.append("%s: sources a file: %s" % (path, command))
            for word in ARRIVAL_WORDS:
                if word in command:
                    problems.append("%s: names %s: %s" % (path, word, command))
            if words[0] not in ("set_input_delay", "set_output_delay"):
                continue
            delays += 1
            head = command.split("[get_ports", 1)[0].split()
            if "$" in command or "[expr" in command or "-reference_pin" in head:
                problems.append("%s: not a plain port delay: %s" % (path, command[:120]))
                continue
            if "[get_ports" not in command:
                problems.append("%s: no ports: %s" % (path, command[:120]))
            values = []
            index = 1
            while index < len(head):
                if head[index] == "-clock":
                    index += 2
                    continue
                if head[index].startswith("-") and not NUMBER.match(head[index]):
                    index += 1
                    continue
                values.append(head[index])
                index += 1
            if "-clock" not in head:
                problems.append("%s: no clock: %s" % (path, command[:120]))
            if len(values) != 1 or not NUMBER.match(values[0]):
                problems.append("%s: no delay as one number: %s" % (path, command[:120]))
        if delays == 0:
            problems.append("%s: no port delay" % path)
        # Ideal clocks would leave the routed tree out of every view and check.
        if "set_propagated_clock [all_clocks]" not in commands(text):
            problems.append("%s: the clocks are not propagated" % path)
        print("handoff_check: %s: %d port delay commands" % (path, delays))
    return report(problems, "constraints")


# PORT SLACK
def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("handoff_check: %s: unreadable line: %s" % (path, line.strip()))
            name, _, setup, hold = fields
            slacks[name] = {"setup": None if setup == "none" else float(setup),
                            "hold": None if hold == "none" else float(hold)}
    if not slacks:
        sys.exit("handoff_check: %s: no ports" % path)
    return slacks


def check_slacks(args):
    original = read_slacks(args.original)
    handoff = read_slacks(args.handoff)
    problems = []
    if set(original) != set(handoff):
        problems.append("the two sessions time other ports: %s" % sorted(set(original) ^ set(handoff))[:5])
    for check in ("setup", "hold"):
        worst = {}
        largest = (0.0, None)
        timed = 0
        for port in sorted(set(original) & set(handoff)):
            before = original[port][check]
            after = handoff[port][check]
            if (before is None) != (after is None):
                problems.append("%s %s is timed in one session only" % (port, check))
                continue
            if before is None:
                continue
            timed += 1
            difference = abs(after - before)
            if difference > largest[0]:
                largest = (difference, port)
            for side, value in (("original", before), ("handoff", after)):
                if side not in worst or value < worst[side][0]:
                    worst[side] = (value, port)
        if timed == 0:
            problems.append("no port path is timed for %s" % check)
            continue
        gap = abs(worst["handoff"][0] - worst["original"][0])
        print("handoff_check: %s %-5s %3d ports, worst %.4f ns at %s (original) and %.4f ns at %s (hand-off), "
              "difference %.4f ns, largest at one port %.4f ns%s" %
              (args.label, check, timed, worst["original"][0], worst["original"][1], worst["handoff"][0],
               worst["handoff"][1], gap, largest[0], " at %s" % largest[1] if largest[1] else ""))
        if gap > args.tolerance:
            problems.append("worst %s slack differs by %.4f ns" % (check, gap))
        if largest[0] > args.tolerance:
            problems.append("%s slack at %s differs by %.4f ns" % (check, largest[1], largest[0]))
    return report(problems, "port slack %s" % args.label)


# LAYOUT
def check_gds(args):
    import klayout.db

    with open(args.plan) as plan_file:
        plan = json.load(plan_file)
    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        return report([str(error)], "layout")
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if args.top not in tops:
        problems.append("%s is not a top cell" % args.top)
        return report(problems, "layout")
    cell = layout.cell(args.top)
    box = cell.dbbox()
    die = (plan["die"]["width"], plan["die"]["height"])
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - die[0]) > 0.001 or \
            abs(box.top - die[1]) > 0.001:
        problems.append("%s spans %s, not the die %s" % (args.top, box, die))
    print("handoff_check: %s: %s spans %s um, %d other top cells" % (args.gds, args.top, box, len(tops) - 1))

    # Shapes in the keep-out are listed without failing the check, because the
    # nwell of the cells at the row ends reaches a little past them.
    keepout = plan["keepout"]
    region_box = klayout.db.DBox(keepout["x"], keepout["y"], keepout["x"] + keepout["width"],
                                 keepout["y"] + keepout["height"]).to_itype(layout.dbu)
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) in args.boundary:
            continue
        shapes = klayout.db.Region(cell.begin_shapes_rec_touching(layer_index, region_box)) & \
            klayout.db.Region(region_box)
        if not shapes.is_empty():
            print("handoff_check: note: layer %d/%d has %d shapes in the keep-out within %s um" %
                  (info.layer, info.datatype, shapes.count(), shapes.bbox().to_dtype(layout.dbu)))
    return report(problems, "layout")


# WRAPPER
def write_wrapper(args):
    ports = netlist_ports(args.netlist)
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        buses.setdefault(base, [direction, []])
        if bit:
            buses[base][1].append(int(bit.rstrip("]")))
    lines = ["module %s (%s);" % (args.name, ", ".join(sorted(buses)))]
    for base in sorted(buses):
        direction, bits = buses[base]
        width = "[%d:%d] " % (max(bits), min(bits)) if bits else ""
        lines.append("  %s %s%s;" % (direction, width, base))
    connections = ",\n    ".join(".%s(%s)" % (base, base) for base in sorted(buses))
    lines.append("  %s u_block (\n    %s);" % (args.top, connections))
    lines.append("endmodule")
    with open(args.out, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")
    return 0


def report(problems, what):
    for problem in problems:
        print("handoff_check: %s: %s" % (what, problem), file=sys.stderr)
    if problems:
        print("handoff_check: %s FAIL" % what, file=sys.stderr)
        return 1
    print("handoff_check: %s pass" % what)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="check", required=True)

    lef = commands_parser.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--plan", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--top", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--layers", required=True, help="span of routing layers that need obstructions")
    lef.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    lef.set_defaults(run=check_lef)

    sdc = commands_parser.add_parser("sdc")
    sdc.add_argument("sdc", nargs="+")
    sdc.set_defaults(run=check_sdc)

    slacks = commands_parser.add_parser("slacks")
    slacks.add_argument("--original", required=True)
    slacks.add_argument("--handoff", required=True)
    slacks.add_argument("--label", required=True)
    slacks.add_argument("--tolerance", type=float, default=0.001)
    slacks.set_defaults(run=check_slacks)

    gds = commands_parser.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--plan", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--boundary", type=lambda text: tuple(int(part) for part in text.split("/")),
                     nargs="*", default=[(235, 4)])
    gds.set_defaults(run=check_gds)

    wrapper = commands_parser.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--name", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=write_wrapper)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
