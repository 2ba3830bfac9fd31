#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

# CHANNELS
# South to north, with the macro row above each channel.
CHANNELS = ["margin_south", "read_south", "write", "read_north", "margin_north"]
CHANNEL_LABELS = ["bottom margin", "read 0-1", "write 1-2", "read 2-3", "top margin"]
ROW_ORIENTATION = ["R0", "MX", "R0", "MX"]
PLAN_LIMIT = 0.70
HALVES = ["low", "high"]

# UNIT SIDES
SIDES = {
    "u_lane_even": "west",
    "u_lane_odd": "west",
    "u_ingest": "west",
    "u_regs": "west",
    "u_clocks": "west",
    "u_timestamp": "west",
    "u_flush": "west",
    "u_min_free": "west",
    "u_status": "west",
    "u_pool.even": "west",  # feeds pairs 0 and 1, about 0.93 mm apart
    "u_pool.odd": "west",   # feeds pairs 2 and 3
    "u_pool.read": "east",  # read pipeline of the drain
    "u_drain": "east",
    "u_blocks": None,       # decided by its crossing count
}
# A unit named in EAST_UNITS stands east instead. At 64 channels the
# minimum free count shares the block manager's count bits with its counter,
# and from the west it took them 2.2 mm across the field and back.
for unit in os.environ.get("EAST_UNITS", "").split():
    if SIDES.get(unit) != "west":
        sys.exit("channels: EAST_UNITS names %s, which is no west unit" % unit)
    SIDES[unit] = "east"

# The read registers stand with the drain. In the read channels their 128
# outputs a channel ran to the drain beside the read data, and the channels
# overflowed; east of the field only the 64 read nets of the west column
# cross the east column. Across three columns the unregistered read data of
# the west column would run 2.8 to 4 mm in the half cycle, so there each
# pair's read registers stand in the read channel that its read pins face
# (READ_REGISTERS=channel), and only their outputs run to the drain.
READ_REGISTER_SIDE = os.environ.get("READ_REGISTERS", "east")
PORT_SIDES = [("ing_", "west"), ("ahb_", "west"), ("axis_", "east"), ("", "west")]

# ROUTER CAPACITY
# Horizontal tracks per um of channel height on met1 and met3, the
# channel's only horizontal signal layers, in the router's own capacity.
# Each 2.72 um row holds 8 met1 tracks, and the 0.48 um rails at both row
# edges take the two outer ones. The router routes met3 off its tracks at
# the least pitch (GRT-9013) and keeps 11 to 12 met3 tracks per 6.9 um
# gcell, 1.63 per um, rather than the 10.1 that the 0.68 um pitch gives.
# ROUTE_LAYER_ADJUSTMENTS then leaves 0.55 of met1 and 0.85 of met3, so
# one um of channel carries 2.60 tracks, 17.9 per gcell. On the global
# route of the release 1.2 build the congestion report gives 17 to 18 on the write
# channel's gcells, and the channel report measures 409 tracks at the edge
# east of the column gap of that 156.16 um channel (2.62 per um). The
# router's message on a failed robustness copy (run 022) quotes 772 tracks
# for the same edge, 1.9 times this scale, with 1,004 nets against the 482
# that the channel report counts there on the release build, so only its
# ratio (130%) is taken from it. The first layout placed from sides.txt
# gave the same picture: about 400 nets against 357 tracks (112%) at an
# edge of the 66.46 um north read channel, where this count plans 206 nets
# on 158 tracks (130%).
MET1_TRACKS_PER_ROW = 8
MET1_RAIL_TRACKS_PER_ROW = 2
ROW_HEIGHT = 2.72
MET3_TRACKS_PER_UM = 1.63
# Met4 straps run north-south and met5 lies above the signal layers, so
# straps take no horizontal signal track in a channel.
STRAP_TRACKS_PER_UM = 0.0
# Every macro edge that carries pins costs one row of horizontal tracks,
# where the router jogs onto the met3 and met4 pins.
PIN_ACCESS_BAND = 2.72

# Vertical tracks per um of column gap on met2 and met4, the gap's only
# vertical signal layers, at their 0.46 and 0.92 um pitches. Each met4
# strap pair of the power grid takes two strap widths and two tracks.
MET2_TRACKS_PER_UM = 1 / 0.46
MET4_TRACKS_PER_UM = 1 / 0.92
MET4_PITCH = 0.92

SCAN_CHAINS = 8
WEIGHT_BUS = "u_regs.weights"


def layer_adjustments(config_path):
    with open(config_path) as source:
        text = source.read().replace("\\\n", " ")
    match = re.search(r"ROUTE_LAYER_ADJUSTMENTS\s*[:?]?=\s*(.*)", text)
    if not match:
        sys.exit("channels: no ROUTE_LAYER_ADJUSTMENTS in %s" % config_path)
    words = match.group(1).split()
    return {words[index]: float(words[index + 1]) for index in range(0, len(words) - 1, 2)}


def config_value(config_path, name):
    with open(config_path) as source:
        text = source.read()
    match = re.search(r"^(?:export\s+)?%s\s*[:?]?=\s*(\S+)" % name, text, re.M)
    if not match:
        sys.exit("channels: no %s in %s" % (name, config_path))
    return float(match.group(1))


def gap_tracks_per_um(adjustments, strap_width, strap_pitch):
    for layer in ("met2", "met4"):
        if layer not in adjustments:
            sys.exit("channels: no layer adjustment for %s" % layer)
    strap_share = 2 * (strap_width + MET4_PITCH) / strap_pitch
    met2 = MET2_TRACKS_PER_UM * (1 - adjustments["met2"])
    met4 = MET4_TRACKS_PER_UM * (1 - adjustments["met4"]) * (1 - strap_share)
    return met2 + met4


def tracks_per_um(adjustments):
    for layer in ("met1", "met3"):
        if layer not in adjustments:
            sys.exit("channels: no layer adjustment for %s" % layer)
    met1 = (MET1_TRACKS_PER_ROW - MET1_RAIL_TRACKS_PER_ROW) / ROW_HEIGHT * (1 - adjustments["met1"])
    met3 = MET3_TRACKS_PER_UM * (1 - adjustments["met3"])
    return met1 + met3 - STRAP_TRACKS_PER_UM


# NETLIST
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("channels: no module in %s" % path)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$", re.S | re.M)
    body = text[header.end():]
    for match in statement.finditer(body):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in split_connections(connections):
            pins[pin] = net_list(expression)
        instances[name] = (master, pins)
    return ports, instances


def split_connections(text):
    result = []
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            break
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        position = open_paren
        while position < len(text):
            char = text[position]
            if char == "\\":
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        result.append((pin, text[open_paren + 1:position].strip()))
        index = position + 1
    return result


def net_list(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        items = re.findall(r"\\\S+|[^,\s]+", inner)
        return [item[1:] if item.startswith("\\") else item for item in items]
    return [expression[1:].strip() if expression.startswith("\\") else expression]


# LIBERTY
def read_liberty(paths, masters):
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name not in masters or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            block = text[start:end]
            pins = {}
            clocks = set()
            pin_starts = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', block))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(block)
                pin_text = block[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_text)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                if re.search(r'\bclock\s*:\s*"?true', pin_text):
                    clocks.add(pin.group(2))
            sequential = bool(re.search(r"\b(ff|latch)\s*\(|clock_gating_integrated_cell", block))
            cells[name] = {"pins": pins, "clocks": clocks, "sequential": sequential}
    return cells


# MACRO PINS
def macro_pin_faces(lef_path, master):
    with open(lef_path) as source:
        text = source.read()
    match = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(master), re.escape(master)), text, re.S)
    if not match:
        sys.exit("channels: macro %s not found in %s" % (master, lef_path))
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", body, re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin_body)
        if not direction or not rect or re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins[name] = {"direction": direction.group(1).lower(), "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
                      "side": "left" if x0 <= 0.0 else "right" if x1 >= width else None}
    return width, height, pins


def pin_channel(pin, height, row, orientation):
    # Pins on the side edges count toward the nearer of the two channels.
    y = pin["y"]
    if orientation in ("MX", "R180"):
        y = height - y
    return CHANNELS[row] if y < height / 2 else CHANNELS[row + 1]


def pin_gap(pin, column, columns, orientation):
    # Pins on a side edge face the column gap beside it, or the field edge.
    side = pin["side"]
    if side is None:
        return None
    if orientation in ("MY", "R180"):
        side = "left" if side == "right" else "right"
    gap = column - 1 if side == "left" else column
    return gap if 0 <= gap < columns - 1 else None


def macro_place(name):
    match = re.match(r"u_pool\.g_pair\[(\d+)\]\.u_(low|high)\.u_macro$", name)
    return (int(match.group(1)), match.group(2)) if match else None


# BANK PAIRS
# Where each half of each bank pair stands, as (row, column). With two
# columns a row holds one pair, bits 31:0 in the west column. With three,
# the even lane's pairs take rows 0 and 1 and the odd lane's rows 2 and 3,
# and the budget takes the arrangement whose macro nets make the fewest
# channel and gap crossings.
def arrangements(columns):
    if columns == 2:
        return [("one pair a row", {(pair, half): (pair, column)
                                    for pair in range(len(ROW_ORIENTATION)) for column, half in enumerate(HALVES)})]
    if columns != 3:
        sys.exit("channels: no arrangement of bank pairs in %d columns" % columns)
    stacked_south = {}
    stacked_north = {}
    side_by_side = {}
    for lane in range(2):
        south = 2 * lane
        north = south + 1
        for column in range(3):
            pair = 3 * lane + column
            stacked_south[(pair, "low")] = (south, column)
            stacked_south[(pair, "high")] = (north, column)
            stacked_north[(pair, "low")] = (north, column)
            stacked_north[(pair, "high")] = (south, column)
        side_by_side[(3 * lane, "low")] = (south, 0)
        side_by_side[(3 * lane, "high")] = (south, 1)
        side_by_side[(3 * lane + 1, "low")] = (north, 0)
        side_by_side[(3 * lane + 1, "high")] = (north, 1)
        side_by_side[(3 * lane + 2, "low")] = (south, 2)
        side_by_side[(3 * lane + 2, "high")] = (north, 2)
    return [("pairs stacked in a column, bits 31:0 south", stacked_south),
            ("pairs stacked in a column, bits 31:0 north", stacked_north),
            ("pairs side by side in a row", side_by_side)]


def mirrored(orientation):
    return {"R0": "MY", "MX": "R180", "MY": "R0", "R180": "MX"}[orientation]


def oriented_point(point, width, height, orientation):
    x, y = point
    if orientation in ("MX", "R180"):
        y = height - y
    if orientation in ("MY", "R180"):
        x = width - x
    return x, y


def slot_orientations(positions, columns, width, height, clock_pins, mirror_east):
    # Rows alternate R0 and MX. With mirror_east, a macro of the east column
    # is mirrored in x where that brings its farther clock pin nearer the
    # clk_core pin, which lies south-west of the whole field, so the sum of
    # a pin's offsets measures its distance.
    def farther_pin(orientation):
        return max(sum(oriented_point(point, width, height, orientation)) for point in clock_pins)

    slots = {}
    for key, (row, column) in positions.items():
        orientation = ROW_ORIENTATION[row]
        if mirror_east and column == columns - 1 and farther_pin(mirrored(orientation)) < farther_pin(orientation):
            orientation = mirrored(orientation)
        slots[key] = (row, column, orientation)
    return slots


# UNITS
def block_prefix(names):
    for name in names:
        match = re.match(r"^(.*)u_clocks\.u_gate_fab\.u_cell$", name)
        if match:
            return match.group(1)
    sys.exit("channels: no clk_fab gate u_clocks.u_gate_fab.u_cell in the netlist")


def register_unit(name):
    if name.startswith("u_pool."):
        read = re.match(r"u_pool\.read_q\[(\d+)\]", name)
        if read:
            return "u_pool.read_q[%s]" % read.group(1)
        for part in ("even", "odd"):
            if name.startswith("u_pool.%s_" % part):
                return "u_pool." + part
        return "u_pool.read"
    return name.split(".")[0]


class Design:
    # slots maps (pair, half) to (row, column, orientation); without it the
    # budget chooses among the arrangements of the netlist's macro count.
    def __init__(self, netlist, liberty, macro_lef, macro, slots=None, mirror_east=False):
        self.ports, self.instances = read_netlist(netlist)
        masters = {master for master, _ in self.instances.values()}
        self.cells = read_liberty(liberty, masters)
        self.macro = macro
        self.macro_width, self.macro_height, self.macro_pins = macro_pin_faces(macro_lef, macro)
        missing = sorted(master for master in masters if master != macro and master not in self.cells)
        if missing:
            sys.exit("channels: no Liberty for %s" % ", ".join(missing))
        self.prefix = block_prefix(self.instances)
        self.local = {name: name[len(self.prefix):] if name.startswith(self.prefix) else name
                      for name in self.instances}
        self.macros = {}
        for name, (master, _) in self.instances.items():
            if master == macro:
                place = macro_place(self.local[name])
                if place is None:
                    sys.exit("channels: macro %s is not a bank pair half" % name)
                self.macros[name] = place
        if len(self.macros) % len(ROW_ORIENTATION):
            sys.exit("channels: %d macros do not fill %d rows" % (len(self.macros), len(ROW_ORIENTATION)))
        self.columns = len(self.macros) // len(ROW_ORIENTATION)
        clock_pins = [(self.macro_pins[pin]["x"], self.macro_pins[pin]["y"]) for pin in CLOCK_PINS]
        if slots is None:
            self.candidates = [(name, slot_orientations(positions, self.columns, self.macro_width,
                                                        self.macro_height, clock_pins, mirror_east))
                               for name, positions in arrangements(self.columns)]
        else:
            self.candidates = [("as planned", slots)]
        self.use_slots(*self.candidates[0])
        self.connect()

    def use_slots(self, name, slots):
        if set(slots) != set(self.macros.values()):
            sys.exit("channels: the arrangement does not place exactly the netlist's %d macros" % len(self.macros))
        self.arrangement = name
        self.slots = slots
        self.read_channels = {}
        for (pair, half), (row, column, orientation) in sorted(slots.items()):
            channel = pin_channel(self.macro_pins["dout1[0]"], self.macro_height, row, orientation)
            if self.read_channels.setdefault(pair, channel) != channel:
                sys.exit("channels: the two halves of pair %d read into different channels" % pair)

    def pin_direction(self, master, pin):
        if master == self.macro:
            base = re.sub(r"\[\d+\]$", "", pin)
            return self.macro_pins.get(pin, self.macro_pins.get(base + "[0]", {})).get("direction")
        return self.cells[master]["pins"].get(pin)

    def connect(self):
        self.drivers = {}
        self.loads = {}
        for name, (master, _) in self.instances.items():
            for pin_name, net in self.pin_nets(name):
                direction = self.pin_direction(master, pin_name)
                if direction is None:
                    sys.exit("channels: no direction for %s/%s (%s)" % (name, pin_name, master))
                if re.match(r"^\d+'[bh]", net):
                    continue
                if direction == "output":
                    self.drivers[net] = (name, pin_name)
                else:
                    self.loads.setdefault(net, []).append((name, pin_name))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port:" + port, port)
            else:
                self.loads.setdefault(port, []).append(("port:" + port, port))

    def is_macro(self, name):
        return name in self.instances and self.instances[name][0] == self.macro

    def is_register(self, name):
        master = self.instances[name][0]
        return master != self.macro and self.cells[master]["sequential"]

    def macro_slot(self, name):
        return self.slots[self.macros[name]]

    def macro_channel(self, name, pin):
        row, _, orientation = self.macro_slot(name)
        return pin_channel(self.macro_pins[pin], self.macro_height, row, orientation)

    def macro_gap(self, name, pin):
        _, column, orientation = self.macro_slot(name)
        return pin_gap(self.macro_pins[pin], column, self.columns, orientation)

    def port_side(self, port):
        for prefix, side in PORT_SIDES:
            if port.startswith(prefix):
                return side
        return "west"

    # Endpoint unit of a register, macro pin or port.
    def endpoint_unit(self, name, pin):
        if name.startswith("port:"):
            return "port." + self.port_side(name[5:])
        if self.is_macro(name):
            return "macro." + self.macro_channel(name, pin)
        return register_unit(self.local[name])

    def assign_units(self):
        fixed = {}
        combinational = []
        for name, (master, _) in self.instances.items():
            if master == self.macro:
                continue
            if self.is_register(name) or self.local[name].startswith("u_"):
                fixed[name] = register_unit(self.local[name])
            else:
                combinational.append(name)
        self.units = dict(fixed)
        forward = self.cone(combinational, forward=True)
        backward = None
        rules = {"name prefix": len(fixed), "destination": 0, "source": 0}
        for name in combinational:
            unit = majority(forward[name])
            if unit is None:
                if backward is None:
                    backward = self.cone(combinational, forward=False)
                unit = majority(backward[name])
                if unit is None:
                    sys.exit("channels: cell %s has neither a destination nor a source" % name)
                else:
                    rules["source"] += 1
            else:
                rules["destination"] += 1
            self.units[name] = unit
        return rules

    def cone(self, combinational, forward):
        # Endpoint sets are integers used as bit sets, one bit per endpoint,
        # with each unit's endpoints on consecutive bits.
        comb = set(combinational)
        endpoint_units = {}
        for name, (master, pins) in self.instances.items():
            if name in comb:
                continue
            for pin_name in self.instance_pins(name):
                direction = self.pin_direction(master, pin_name)
                if (direction == "output") != forward:
                    endpoint_units[(name, pin_name if master == self.macro else "")] = self.endpoint_unit(name, pin_name)
        for port, direction in self.ports.items():
            if (direction == "input") != forward:
                endpoint_units[("port:" + port, port)] = self.endpoint_unit("port:" + port, port)
        ordered = sorted(endpoint_units, key=lambda key: (endpoint_units[key], key))
        bits = {key: index for index, key in enumerate(ordered)}
        ranges = {}
        for index, key in enumerate(ordered):
            unit = endpoint_units[key]
            low, high = ranges.get(unit, (index, index))
            ranges[unit] = (low, index + 1)

        def neighbours(name):
            master, pins = self.instances[name]
            for pin_name, net in self.pin_nets(name):
                direction = self.pin_direction(master, pin_name)
                if forward and direction == "output":
                    for load in self.loads.get(net, []):
                        yield load
                elif not forward and direction != "output" and net in self.drivers:
                    yield self.drivers[net]

        reach = {}
        for root in combinational:
            if root in reach:
                continue
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    mask = 0
                    for other, pin in neighbours(name):
                        if other in comb:
                            mask |= reach.get(other, 0)
                        else:
                            key = (other, pin if other.startswith("port:") or self.is_macro(other) else "")
                            if key in bits:
                                mask |= 1 << bits[key]
                    reach[name] = mask
                    continue
                if name in reach:
                    continue
                reach[name] = 0
                stack.append((name, True))
                for other, _ in neighbours(name):
                    if other in comb and other not in reach:
                        stack.append((other, False))
        counts = {}
        for name, mask in reach.items():
            tally = {}
            if mask:
                for unit, (low, high) in ranges.items():
                    count = ((mask >> low) & ((1 << (high - low)) - 1)).bit_count()
                    if count:
                        tally[unit] = count
            counts[name] = tally
        return counts

    def instance_pins(self, name):
        return [pin for pin, _ in self.pin_nets(name)]

    def pin_nets(self, name):
        master, pins = self.instances[name]
        result = []
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                indexed = len(nets) > 1 or (master == self.macro and pin + "[0]" in self.macro_pins)
                result.append(("%s[%d]" % (pin, bit) if indexed else pin, net))
        return result


def majority(tally):
    if not tally:
        return None
    best = max(tally.values())
    leaders = [unit for unit, count in tally.items() if count == best]
    return leaders[0] if len(leaders) == 1 else None


# SIDES
def unit_side(unit, blocks_side, read_channels):
    if unit.startswith("macro."):
        return unit[6:]
    if unit.startswith("port."):
        return unit[5:]
    read = re.match(r"u_pool\.read_q\[(\d+)\]$", unit)
    if read:
        if READ_REGISTER_SIDE == "channel":
            return read_channels[int(read.group(1))]
        if READ_REGISTER_SIDE != "east":
            sys.exit("channels: READ_REGISTERS is %s, not east or channel" % READ_REGISTER_SIDE)
        return READ_REGISTER_SIDE
    if unit == "u_blocks":
        return blocks_side
    if unit not in SIDES:
        sys.exit("channels: unit %s has no side" % unit)
    return SIDES[unit]


# CROSSING COUNT
WRITE_PINS = ("din0", "wmask0", "addr0", "csb0", "web0")
READ_CONTROL_PINS = ("addr1", "csb1")
CLOCK_PINS = ("clk0", "clk1")
FIXED_KINDS = ["write", "read", "read_control", "clock", "unit_east", "unit_west", "unit_cross"]
GAP_KINDS = ["pins", "clock", "across", "trunk", "scan"]


def count_crossings(design, sides):
    fixed = {channel: {kind: 0 for kind in FIXED_KINDS} for channel in CHANNELS}
    gaps = [{kind: 0 for kind in GAP_KINDS} for _ in range(design.columns - 1)]
    sink_channels = set()
    between = {"data": 0, "reset": 0, "clock": 0}
    weights = 0
    for net in set(design.loads) | set(design.drivers):
        members = list(design.loads.get(net, []))
        if net in design.drivers:
            members.append(design.drivers[net])

        # Macro pins by kind, in the channel each pin faces
        counted = set()
        net_sides = set()
        pin_channels = set()
        faced_gaps = set()
        for name, pin in members:
            if not design.is_macro(name):
                continue
            base = re.sub(r"\[\d+\]$", "", pin)
            _, column, _ = design.macro_slot(name)
            channel = design.macro_channel(name, pin)
            gap = design.macro_gap(name, pin)
            if base in CLOCK_PINS:
                # Every clock pin east of the west column gets a leaf of its
                # own from the tree, so each pin is one net in its channel,
                # or in the column gap that it faces.
                if column > 0:
                    fixed[channel]["clock"] += 1
                if gap is not None:
                    gaps[gap]["clock"] += 1
                sink_channels.add(channel)
                continue
            pin_channels.add(channel)
            if gap is not None:
                faced_gaps.add(gap)
            # Write pins of the west column are reached from the field's west
            # edge without passing a column, so they are left out. Read pins
            # run past the columns east of them to the read registers when
            # these stand east of the field. Read registers in the channel
            # stand beside their own macro's read pins.
            if base in WRITE_PINS and column > 0:
                kind = "write"
            elif base == "dout1" and READ_REGISTER_SIDE == "east":
                kind = "read"
            elif base in READ_CONTROL_PINS:
                kind = "read_control"
            else:
                continue
            net_sides.add(channel)
            if channel not in counted:
                fixed[channel][kind] += 1
                counted.add(channel)
        for gap in faced_gaps:
            gaps[gap]["pins"] += 1

        # Cell and port sides
        reset = clock = False
        for name, pin in members:
            if name.startswith("port:"):
                net_sides.add(design.port_side(name[5:]))
                continue
            if design.is_macro(name):
                continue
            net_sides.add(sides[name])
            master = design.instances[name][0]
            if pin in ("RESET_B", "SET_B"):
                reset = True
            if pin in design.cells[master]["clocks"]:
                clock = True
                if sides[name] in CHANNELS:
                    sink_channels.add(sides[name])

        # A net that joins two channels from within the field, with no cell
        # or port outside it, crosses a macro row in a column gap.
        field = pin_channels | net_sides
        if len(field) > 1 and field <= set(CHANNELS):
            for gap in gaps:
                gap["across"] += 1
        if len(net_sides) < 2:
            continue

        # A net with a pin in a channel runs along that channel to the
        # field edge or to the other channel it reaches.
        channels = [channel for channel in CHANNELS if channel in net_sides]
        for channel in channels:
            if channel in counted:
                continue
            others = net_sides - {channel}
            if clock:
                kind = "clock"
            elif others == {"east"}:
                kind = "unit_east"
            elif others == {"west"}:
                kind = "unit_west"
            else:
                kind = "unit_cross"
            fixed[channel][kind] += 1
        if channels:
            continue

        kind = "clock" if clock else "reset" if reset else "data"
        between[kind] += 1
        if net.startswith(design.prefix + WEIGHT_BUS):
            weights += 1

    # The tree reaches the sinks of each field channel up a column gap, and
    # a scan chain that collects flip-flops of two channels climbs a gap and
    # comes back down one.
    for gap in gaps:
        gap["trunk"] = len(sink_channels)
        gap["scan"] = 2
    return fixed, between, weights, gaps


def cell_sides(design, blocks_side):
    return {name: unit_side(unit, blocks_side, design.read_channels) for name, unit in design.units.items()}


# TABLE
def channel_tracks(heights, per_um, pin_edges):
    return {channel: max(0, int(math.floor((heights[channel] - PIN_ACCESS_BAND * pin_edges[channel]) * per_um)))
            for channel in CHANNELS}


def pin_edge_count(design):
    edges = {channel: 0 for channel in CHANNELS}
    rows = {row: orientation for row, column, orientation in design.slots.values() if column == 0}
    for row, orientation in sorted(rows.items()):
        faces = {pin_channel(pin, design.macro_height, row, orientation) for name, pin in design.macro_pins.items()}
        for channel in faces:
            edges[channel] += 1
    return {channel: min(count, 2) for channel, count in edges.items()}


def gap_pin_edges(design):
    # Side edges with pins that face each gap, from the macros of one row pair.
    edges = [set() for _ in range(design.columns - 1)]
    for (row, column, orientation) in design.slots.values():
        for pin in design.macro_pins.values():
            gap = pin_gap(pin, column, design.columns, orientation)
            if gap is not None:
                edges[gap].add(column)
    return [len(columns) for columns in edges]


def shared_split(total, tracks, fixed):
    # Nets between the west units and the drain fill the write channel up to
    # the plan limit first, because it faces the units across the whole
    # field, then the read channels by their spare tracks. The margins lie
    # about 1 mm from the units and the router leaves them alone, so they
    # carry their own macro pins only. What no channel can take stays in
    # the write channel, where it shows as over the limit.
    result = {channel: 0 for channel in CHANNELS}
    spare = {channel: max(0, int(math.floor(PLAN_LIMIT * tracks[channel])) - fixed[channel]) for channel in CHANNELS}
    result["write"] = min(total, spare["write"])
    left = total - result["write"]
    reads = [channel for channel in CHANNELS if channel.startswith("read")]
    room = sum(spare[channel] for channel in reads)
    if left and room:
        taken = min(left, room)
        share = {channel: taken * spare[channel] / room for channel in reads}
        for channel in reads:
            result[channel] = int(math.floor(share[channel]))
        rest = taken - sum(result[channel] for channel in reads)
        for channel in sorted(reads, key=lambda key: share[key] - result[key], reverse=True)[:rest]:
            result[channel] += 1
        left -= taken
    result["write"] += left
    return result


SHARE_RULE = ("nets between the west units and the drain fill the write channel to %d%% of its tracks first, "
              "then the read channels by spare tracks; the margins carry only their own macro pins"
              % round(100 * PLAN_LIMIT))


def table(budget, heights, per_um):
    tracks = channel_tracks(heights, per_um, budget["pin_edges"])
    fixed = budget["fixed"]
    taken = {channel: fixed_total(fixed[channel]) for channel in CHANNELS}
    shared = {}
    for kind, count in budget["shared"].items():
        shared[kind] = shared_split(count, tracks, taken)
        for channel in CHANNELS:
            taken[channel] += shared[kind][channel]
    rows = []
    for channel, label in zip(CHANNELS, CHANNEL_LABELS):
        kinds = dict(fixed[channel])
        for kind in budget["shared"]:
            kinds["between_" + kind] = shared[kind][channel]
        total = sum(kinds.values())
        percent = 100.0 * total / tracks[channel] if tracks[channel] else float("inf")
        rows.append({"channel": channel, "name": label, "height_um": round(heights[channel], 3),
                     "tracks": tracks[channel], "nets": kinds, "total": total,
                     "percent": round(percent, 1), "over": percent > 100 * PLAN_LIMIT})
    return rows


def fixed_total(kinds):
    return sum(kinds.values())


KIND_COLUMNS = [("write", "write"), ("read", "read"), ("read_control", "rd ctl"), ("clock", "clock"),
                ("unit_east", "to east"), ("unit_west", "to west"), ("unit_cross", "across"),
                ("between_data", "between"), ("between_reset", "reset"), ("between_clock", "trunk"),
                ("between_scan", "scan")]


def format_table(rows):
    lines = ["%-13s %8s %6s " % ("channel", "height", "tracks")
             + " ".join("%7s" % title for _, title in KIND_COLUMNS) + " %6s %6s" % ("total", "plan")]
    for row in rows:
        lines.append("%-13s %8.2f %6d " % (row["channel"], row["height_um"], row["tracks"])
                     + " ".join("%7d" % row["nets"].get(kind, 0) for kind, _ in KIND_COLUMNS)
                     + " %6d %5.1f%%%s" % (row["total"], row["percent"], "  over" if row["over"] else ""))
    return "\n".join(lines)


GAP_COLUMNS = [("pins", "pins"), ("clock", "clock"), ("across", "across"), ("trunk", "trunk"), ("scan", "scan")]


def gap_table(budget, width, per_um):
    rows = []
    for index, kinds in enumerate(budget["gaps"]):
        tracks = max(0, int(math.floor((width - PIN_ACCESS_BAND * budget["gap_edges"][index]) * per_um)))
        total = sum(kinds.values())
        percent = 100.0 * total / tracks if tracks else float("inf")
        rows.append({"gap": index, "width_um": round(width, 3), "tracks": tracks, "nets": dict(kinds),
                     "total": total, "percent": round(percent, 1), "over": percent > 100 * PLAN_LIMIT})
    return rows


def gap_width_needed(budget, per_um):
    needed = 0.0
    for kinds, edges in zip(budget["gaps"], budget["gap_edges"]):
        needed = max(needed, PIN_ACCESS_BAND * edges + math.ceil(sum(kinds.values()) / PLAN_LIMIT) / per_um)
    return needed


def format_gap_table(rows):
    lines = ["%-13s %8s %6s " % ("column gap", "width", "tracks")
             + " ".join("%7s" % title for _, title in GAP_COLUMNS) + " %6s %6s" % ("total", "plan")]
    for row in rows:
        lines.append("%-13s %8.2f %6d " % ("gap %d-%d" % (row["gap"], row["gap"] + 1), row["width_um"], row["tracks"])
                     + " ".join("%7d" % row["nets"][kind] for kind, _ in GAP_COLUMNS)
                     + " %6d %5.1f%%%s" % (row["total"], row["percent"], "  over" if row["over"] else ""))
    return "\n".join(lines)


# BUDGET
def budget(design, log=print):
    # Every arrangement of the bank pairs is counted, and the one whose macro
    # nets make the fewest crossings is kept, the first of equals.
    results = []
    for name, slots in design.candidates:
        design.use_slots(name, slots)
        lines = []
        result = arrangement_budget(design, lines.append)
        crossings = sum(sum(kinds.values()) for kinds in result["fixed"].values())
        crossings += sum(sum(kinds.values()) for kinds in result["gaps"])
        results.append((crossings, len(results), name, slots, result, lines))
        if len(design.candidates) > 1:
            log("arrangement %s: %d channel and gap crossings" % (name, crossings))
    _, _, name, slots, result, lines = min(results, key=lambda entry: entry[:2])
    design.use_slots(name, slots)
    design.units = result.pop("cell_units")
    if len(design.candidates) > 1:
        log("arrangement kept: %s" % name)
    for line in lines:
        log(line)
    return result


def arrangement_budget(design, log):
    rules = design.assign_units()
    log("units: %s" % ", ".join("%d by %s" % (count, rule) for rule, count in rules.items()))
    results = {}
    for side in ("west", "east"):
        sides = cell_sides(design, side)
        fixed, between, weights, gaps = count_crossings(design, sides)
        results[side] = (sum(between.values()), sides, fixed, between, weights, gaps)
        log("u_blocks %s: %d nets between the west units and the drain" % (side, results[side][0]))
    blocks_side = min(results, key=lambda side: results[side][0])
    log("u_blocks placed %s" % blocks_side)
    _, sides, fixed, between, weights, gaps = results[blocks_side]
    shared = dict(between)
    shared["scan"] = SCAN_CHAINS
    log("between the west units and the drain: %d data (WEIGHT bus %d), %d reset, %d clock, %d scan hops"
        % (between["data"], weights, between["reset"], between["clock"], SCAN_CHAINS))
    for channel in CHANNELS:
        kinds = fixed[channel]
        log("%s: %d to east, %d to west, %d across from its own cells" % (
            channel, kinds["unit_east"], kinds["unit_west"], kinds["unit_cross"]))
    log("rule: " + SHARE_RULE)
    units = {}
    for name, unit in design.units.items():
        units.setdefault(unit, 0)
        units[unit] += 1
    return {"fixed": fixed, "shared": shared, "weights": weights, "blocks_side": blocks_side,
            "rules": rules, "sides": sides, "pin_edges": pin_edge_count(design), "units": units,
            "gaps": gaps, "gap_edges": gap_pin_edges(design), "arrangement": design.arrangement,
            "slots": dict(design.slots), "cell_units": design.units}


def write_sides(sides, path, units=None):
    with open(path, "w") as target:
        for name in sorted(sides):
            target.write("%s %s %s\n" % (name, sides[name], (units or {}).get(name, "-")))


def read_plan(path):
    with open(path) as source:
        plan = json.load(source)
    slots = None
    if "macros" in plan:
        rows = sorted({macro["y"] for macro in plan["macros"]})
        columns = sorted({macro["x"] for macro in plan["macros"]})
        if len(rows) != len(ROW_ORIENTATION):
            sys.exit("channels: %s has %d macro rows, not %d" % (path, len(rows), len(ROW_ORIENTATION)))
        slots = {(macro["pair"], macro["half"]): (rows.index(macro["y"]), columns.index(macro["x"]),
                                                  macro["orientation"]) for macro in plan["macros"]}
    gap = plan.get("column_gap", plan.get("macro_field", {}).get("column_gap"))
    channels = plan["channels"] if "channels" in plan else plan
    if isinstance(channels, dict):
        heights = {channel: float(channels[channel]) for channel in CHANNELS if channel in channels}
    else:
        heights = {CHANNELS[CHANNEL_LABELS.index(channel["name"])]: float(channel["height"]) for channel in channels}
    missing = [channel for channel in CHANNELS if channel not in heights]
    if missing:
        sys.exit("channels: no height for %s in %s" % (", ".join(missing), path))
    return heights, slots, gap


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json, or a JSON of channel heights")
    parser.add_argument("--config", default=os.path.join(here, "config.mk"))
    parser.add_argument("--json")
    parser.add_argument("--sides")
    parser.add_argument("--mirror-east", action="store_true", default=os.environ.get("MACRO_EAST_MIRROR") == "1",
                        help="mirror east-column macros where it brings their clock pins nearer (MACRO_EAST_MIRROR=1)")
    args = parser.parse_args()

    heights, slots, gap = read_plan(args.plan)
    design = Design(args.netlist, args.liberty, args.macro_lef, args.macro, slots, args.mirror_east)
    plan = budget(design)
    adjustments = layer_adjustments(args.config)
    per_um = tracks_per_um(adjustments)
    print("router capacity %.3f horizontal tracks per um of channel, less %.2f um at each pin edge"
          % (per_um, PIN_ACCESS_BAND))
    rows = table(plan, heights, per_um)
    print("bank pairs: %s" % plan["arrangement"])
    print(format_table(rows))
    over = [row["channel"] for row in rows if row["over"]]
    gap_rows = []
    if gap is not None and design.columns > 1:
        gap_per_um = gap_tracks_per_um(adjustments, config_value(args.config, "PDN_MET4_WIDTH"),
                                       config_value(args.config, "PDN_MET4_PITCH"))
        gap_rows = gap_table(plan, float(gap), gap_per_um)
        print(format_gap_table(gap_rows))
        over += ["column gap %d-%d" % (row["gap"], row["gap"] + 1) for row in gap_rows if row["over"]]
    if args.json:
        with open(args.json, "w") as target:
            json.dump({"tracks_per_um": round(per_um, 4), "limit": PLAN_LIMIT, "blocks_side": plan["blocks_side"],
                       "weight_bus": plan["weights"], "units": plan["units"], "rules": plan["rules"],
                       "channels": rows, "gaps": gap_rows}, target, indent=2)
    if args.sides:
        write_sides(plan["sides"], args.sides)
    for channel in over:
        print("error: %s is planned over %d%% of its tracks"
              % (channel if channel.startswith("column") else "channel " + channel, round(100 * PLAN_LIMIT)))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
