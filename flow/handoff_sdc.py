#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

NAME_INDEX = re.compile(r"^(.*?)(?:\[(\d+)\])?$")
VARIABLE = re.compile(r"^set\s+(\w+)\s")
DELAY_COMMANDS = ("set_input_delay", "set_output_delay")
ARRIVAL_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "$outside")


def fail(message):
    sys.exit("handoff_sdc: " + message)


def split_commands(text):
    """Comment and blank lines stand alone. A command runs on until its braces,
    brackets and quotes close and no line ends in a backslash."""
    items = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or line.lstrip().startswith("#"):
            items.append(("text", line))
            index += 1
            continue
        block = [line]
        while not complete("\n".join(block)):
            index += 1
            if index >= len(lines):
                fail("a command does not end: %s" % block[0])
            block.append(lines[index])
        items.append(("command", "\n".join(block)))
        index += 1
    return items


def complete(text):
    if text.endswith("\\"):
        return False
    depth = 0
    quoted = False
    escaped = False
    for character in text:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == '"':
            quoted = not quoted
        elif not quoted and character in "{[":
            depth += 1
        elif not quoted and character in "}]":
            depth -= 1
    return depth == 0 and not quoted


def first_word(command):
    words = command.split()
    return words[0] if words else ""


def port_order(name):
    base, index = NAME_INDEX.match(name).groups()
    return (base, int(index) if index is not None else -1)


def read_delays(path):
    calls = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                fail("%s: unreadable line: %s" % (path, line.strip()))
            sequence, kind, limit, clock, reference, delay, late, early, added, ports = fields
            calls.setdefault(int(sequence), []).append({
                "kind": kind, "limit": limit, "clock": clock, "reference": reference,
                "delay": float(delay), "late": float(late), "early": float(early),
                "add": added == "1", "ports": ports.split()})
    return [calls[sequence] for sequence in sorted(calls)]


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail("%s: unreadable line: %s" % (path, line.strip()))
            name, _, setup, hold = fields
            slacks[name] = {"max": None if setup == "none" else float(setup),
                            "min": None if hold == "none" else float(hold)}
    return slacks


def first_guess(entry):
    """The delay that puts each port where the reference register's clock
    arrives: the late arrival for setup, the early one for hold."""
    arrival = entry["late"] if entry["limit"] == "max" else entry["early"]
    if entry["reference"] == "-":
        return entry["delay"]
    if entry["kind"] == "input":
        return entry["delay"] + arrival
    return entry["delay"] - arrival


def settle(entry, original, trial):
    """Moves each port's delay by what its worst slack missed in the trial.
    Every path through one port moves by the same amount, so one trial is
    enough. Ports with no timed path take the median move of their command."""
    guess = first_guess(entry)
    limit = entry["limit"]
    sign = 1.0 if limit == "max" else -1.0
    moves = {}
    for port in entry["ports"]:
        before = original.get(port, {}).get(limit)
        after = trial.get(port, {}).get(limit)
        if (before is None) != (after is None):
            fail("%s: %s slack is timed in one session only" % (port, limit))
        if before is not None:
            moves[port] = sign * (after - before)
    common = statistics.median(moves.values()) if moves else 0.0
    return {port: guess + moves.get(port, common) for port in entry["ports"]}, moves


def wrapped(command, ports):
    names = sorted(ports, key=port_order)
    rows = [" ".join(names[start:start + 8]) for start in range(0, len(names), 8)]
    if len(rows) == 1:
        return "%s [get_ports {%s}]" % (command, rows[0])
    return "%s [get_ports {%s \\\n    %s}]" % (command, rows[0], " \\\n    ".join(rows[1:]))


def resolved_lines(entries, numbers):
    lines = []
    for entry, values in zip(entries, numbers):
        groups = {}
        for port in entry["ports"]:
            groups.setdefault("%.4f" % values[port], []).append(port)
        for value, ports in sorted(groups.items(), key=lambda item: min(map(port_order, item[1]))):
            command = "set_%s_delay -clock %s -%s %s" % (entry["kind"], entry["clock"], entry["limit"], value)
            if entry["add"]:
                command += " -add_delay"
            lines.append(wrapped(command, ports))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--delays", required=True)
    parser.add_argument("--original-slacks")
    parser.add_argument("--trial-slacks")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settled = args.original_slacks is not None
    if settled != (args.trial_slacks is not None):
        fail("--original-slacks and --trial-slacks go together")

    with open(args.sdc) as source:
        items = split_commands(source.read())
    calls = read_delays(args.delays)
    if settled:
        original = read_slacks(args.original_slacks)
        trial = read_slacks(args.trial_slacks)

    delay_commands = [text for kind, text in items if kind == "command" and first_word(text) in DELAY_COMMANDS]
    if len(delay_commands) != len(calls):
        fail("%s has %d port delay commands, the timer took %d" % (args.sdc, len(delay_commands), len(calls)))

    # PORT DELAYS
    summary = []
    output = []
    call_index = 0
    for kind, text in items:
        if kind == "text":
            output.append(text)
            continue
        word = first_word(text)
        if word == "source" and "sdc.tcl" in text:
            continue
        if word == "set" and any(word in text for word in ARRIVAL_WORDS):
            continue
        if word == "if" and "clock_tree_built" in text:
            if "set_propagated_clock" not in text:
                fail("unexpected clock tree condition: %s" % text)
            output.append("set_propagated_clock [all_clocks]")
            continue
        if word in DELAY_COMMANDS:
            entries = calls[call_index]
            call_index += 1
            if any("set_%s_delay" % entry["kind"] != word for entry in entries):
                fail("the timer took another command than %s" % text)
            if "$outside" not in text:
                output.append(text)
                continue
            if settled:
                numbers = []
                for entry in entries:
                    values, moves = settle(entry, original, trial)
                    numbers.append(values)
                    summary.append((entry, values, moves))
            else:
                numbers = [{port: first_guess(entry) for port in entry["ports"]} for entry in entries]
            output.extend(resolved_lines(entries, numbers))
            continue
        output.append(text)

    # Variables that only the replaced commands read are dropped, and so are
    # the blank lines that the dropped commands leave behind.
    while True:
        body = "\n".join(output)
        unread = [line for line in output if VARIABLE.match(line) and
                  not re.search(r"\$%s\b" % VARIABLE.match(line).group(1), body)]
        if not unread:
            break
        output = [line for line in output if line not in unread]
    body = re.sub(r"\n{3,}", "\n\n", "\n".join(output))
    commands = [line for line in body.splitlines() if not line.lstrip().startswith("#")]
    for word in ARRIVAL_WORDS:
        if any(word in line for line in commands):
            fail("%s is still in the hand-off constraints" % word)
    if any(first_word(line) == "source" for line in commands):
        fail("the hand-off constraints still source a file")

    header = [
        "# Generated by flow/handoff_sdc.py from %s for mode %s at the %s corner." % (args.sdc, args.mode, args.corner),
        "# Each port delay is its share of the period plus the clock latency of the",
        "# routed block at this corner, so the file serves this corner only. For a",
        "# generated clock the timer adds the latency up to its source pin itself.",
        "",
    ]
    with open(args.out, "w") as target:
        target.write("\n".join(header) + "\n" + body.rstrip("\n") + "\n")

    # DERIVATION
    if args.summary and settled:
        with open(args.summary, "w") as table:
            table.write("kind\tlimit\tclock\treference\tbudget\tlate\tearly\tfirst\tmove_min\tmove_max\tdelay_min\tdelay_max\ttimed\tports\n")
            for entry, values, moves in summary:
                first = first_guess(entry)
                move_values = list(moves.values()) or [0.0]
                table.write("\t".join([
                    entry["kind"], entry["limit"], entry["clock"], entry["reference"],
                    "%.4f" % entry["delay"], "%.4f" % entry["late"], "%.4f" % entry["early"], "%.4f" % first,
                    "%.4f" % min(move_values), "%.4f" % max(move_values),
                    "%.4f" % min(values.values()), "%.4f" % max(values.values()),
                    str(len(moves)), str(len(entry["ports"]))]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
