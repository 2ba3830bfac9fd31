#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
STATUSES = ("pass", "FAIL", "info")
SYNCHRONOUS = ("clk_core", "clk_fab", "clk_smp")
TOLERANCE = 0.15
HOLD_REPORTS = {"func": "9_final_slack.rpt", "shift": "9_shift_slack.rpt"}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable("%s: not a number: %s" % (where, text))
    if not math.isfinite(value):
        raise Unreadable("%s: not a finite number: %s" % (where, text))
    return value


# CLOCK RESULTS
# Every line must read, including figures that are not compared here, since
# a line that can't be read may hide a failure.
def read_results(folder):
    figures = {}
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, "clock", "%s.%s.txt" % (mode, corner))
            if not os.path.isfile(path):
                raise Unreadable("missing %s" % path)
            with open(path) as source:
                lines = source.readlines()
            if not any(line.strip() for line in lines):
                raise Unreadable("%s: no results" % path)
            for index, line in enumerate(lines, 1):
                if not line.strip():
                    continue
                where = "%s line %d" % (path, index)
                fields = line.split()
                if len(fields) != 7:
                    raise Unreadable("%s: %d fields, not 7" % (where, len(fields)))
                line_mode, line_corner, figure, clock, value, limit, status = fields
                if (line_mode, line_corner) != (mode, corner):
                    raise Unreadable("%s: %s %s in the %s %s results" % (where, line_mode, line_corner,
                                                                       mode, corner))
                if status not in STATUSES:
                    raise Unreadable("%s: unknown result %s" % (where, status))
                # A level count has no value where a region has no sinks.
                if not (figure == "levels" and value == "-"):
                    value = number(value, where)
                if limit != "-":
                    limit = number(limit, where)
                key = (mode, corner, figure, clock)
                if key in figures:
                    raise Unreadable("%s: %s %s %s %s given twice" % ((where,) + key))
                figures[key] = (value, limit, status)
                if status == "FAIL":
                    failures.append(key)
    return figures, failures


# HOLD
# The slack report has no corner names. Its path lists come in the order
# slow setup, slow hold, fast setup, fast hold, so the fast hold figures are
# the fourth run of groups, and any other order is refused.
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ENDPOINT = re.compile(r"^\S+ \(\S+\)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def read_fast_hold(path):
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % path)
    phases = []
    group = None
    with open(path) as source:
        for index, line in enumerate(source, 1):
            text = line.strip()
            match = GROUP.match(text)
            if match:
                kind = "setup" if match.group(1).startswith("max") else "hold"
                if not phases or phases[-1][0] != kind:
                    phases.append((kind, {}))
                group = match.group(2)
                if group in phases[-1][1]:
                    raise Unreadable("%s line %d: group %s twice in one corner" % (path, index, group))
                phases[-1][1][group] = []
                continue
            if group is None:
                continue
            if not text:
                if phases[-1][1][group]:
                    group = None
                continue
            if HEADER.match(text):
                continue
            match = ENDPOINT.match(text)
            if not match:
                raise Unreadable("%s line %d: not an endpoint: %s" % (path, index, text))
            slack = number(match.group(1), "%s line %d" % (path, index))
            phases[-1][1][group].append(slack)
    kinds = [kind for kind, groups in phases]
    if kinds != ["setup", "hold", "setup", "hold"]:
        raise Unreadable("%s: path lists in the order %s, not slow setup, slow hold, fast setup, "
                         "fast hold" % (path, ", ".join(kinds) or "none"))
    worst = None
    for group, endpoints in phases[3][1].items():
        if not endpoints:
            raise Unreadable("%s: fast hold group %s lists no endpoint" % (path, group))
        if worst is None or min(endpoints) < worst[0]:
            worst = (min(endpoints), group)
    return worst


def read_build(folder):
    figures, failures = read_results(folder)
    hold = {mode: read_fast_hold(os.path.join(folder, name)) for mode, name in HOLD_REPORTS.items()}
    return figures, failures, hold


# COMPARISON
def compared_keys(release, copy):
    keys = []
    for corner in CORNERS:
        for clock in SYNCHRONOUS:
            keys.append(("func", corner, "insertion", clock))
            keys.append(("func", corner, "skew", clock))
        crossings = {key[3] for key in list(release) + list(copy)
                     if key[:3] == ("func", corner, "crossing")}
        keys.extend(("func", corner, "crossing", clock) for clock in sorted(crossings))
    for corner in CORNERS:
        keys.append(("shift", corner, "skew", "clk_core"))
    return keys


def show(value):
    if value is None:
        return "missing"
    if isinstance(value, float):
        return "%.3f" % value
    return str(value)


def level_counts(figures):
    counts = {}
    for (mode, corner, figure, region), (value, limit, status) in figures.items():
        if figure == "levels":
            shown = "%d" % value if isinstance(value, float) and value.is_integer() else show(value)
            counts.setdefault(region, set()).add(shown)
    return {region: "/".join(sorted(values)) for region, values in counts.items()}


def compare(name, release, copy):
    release_figures, release_failures, release_hold = release
    copy_figures, copy_failures, copy_hold = copy
    rows = []
    worst = None

    for key in compared_keys(release_figures, copy_figures):
        mode, corner, figure, clock = key
        before = release_figures.get(key)
        after = copy_figures.get(key)
        label = clock.replace(">", " to ")
        if before is None or after is None:
            rows.append([name, figure, mode, corner, label, show(before and before[0]),
                         show(after and after[0]), "", "", "FAIL missing"])
            continue
        move = after[0] - before[0]
        if worst is None or abs(move) > abs(worst[0]):
            worst = (move, "%s %s %s %s" % (figure, label, mode, corner))
        reasons = []
        if round(abs(move), 3) > TOLERANCE:
            reasons.append("moved")
        if after[2] == "FAIL":
            reasons.append("over limit")
        rows.append([name, figure, mode, corner, label, show(before[0]), show(after[0]),
                     "%+.3f" % move, show(after[1]), "FAIL " + ", ".join(reasons) if reasons else "pass"])

    # Figures over their limit that the rows above do not show.
    shown = set(compared_keys(release_figures, copy_figures))
    for key in copy_failures:
        if key in shown or key[2] == "levels":
            continue
        mode, corner, figure, clock = key
        value, limit, status = copy_figures[key]
        before = release_figures.get(key)
        rows.append([name, figure, mode, corner, clock.replace(">", " to "), show(before and before[0]),
                     show(value), "", show(limit), "FAIL over limit"])

    before_levels = level_counts(release_figures)
    after_levels = level_counts(copy_figures)
    if not before_levels or not after_levels:
        rows.append([name, "levels", "all", "all", "every region",
                     "" if before_levels else "missing", "" if after_levels else "missing", "", "",
                     "FAIL missing"])
    for region in sorted(set(before_levels) | set(after_levels)):
        before = before_levels.get(region)
        after = after_levels.get(region)
        over = [key for key in copy_failures if key[2] == "levels" and key[3] == region]
        reasons = []
        if before is None or after is None:
            reasons.append("missing")
        elif before != after or "/" in after:
            reasons.append("differs")
        if over:
            reasons.append("not the planned count")
        rows.append([name, "levels", "all", "all", region, show(before), show(after), "", "",
                     "FAIL " + ", ".join(reasons) if reasons else "pass"])

    for mode in MODES:
        before, after = release_hold[mode], copy_hold[mode]
        result = "FAIL negative" if after[0] < 0 else "pass"
        rows.append([name, "hold", mode, "fast", after[1], show(before[0]), show(after[0]),
                     "%+.3f" % (after[0] - before[0]), "0.000", result])

    failed = [row for row in rows if row[-1] != "pass"]
    summary = [name, str(len(rows)),
               "%+.3f" % worst[0] if worst else "none", worst[1] if worst else "",
               str(len(failed)), "FAIL" if failed else "pass"]
    return rows, summary


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="reports folder of the release build")
    parser.add_argument("--copy", action="append", default=[], metavar="NAME=FOLDER",
                        help="reports folder of one copy")
    parser.add_argument("--failed", action="append", default=[], metavar="NAME=REASON",
                        help="a copy given with --copy whose flow or clock report did not run")
    args = parser.parse_args()
    if not args.copy:
        parser.error("no copy given")

    failed = {}
    for entry in args.failed:
        name, separator, reason = entry.partition("=")
        if not separator or not name or not reason:
            parser.error("a failed copy is given as NAME=REASON, not %s" % entry)
        failed[name] = reason

    try:
        release = read_build(args.release)
    except (Unreadable, OSError) as error:
        print("robustness_table: release build: %s" % error, file=sys.stderr)
        return 2

    unreadable = False
    notes = []
    rows = []
    summaries = []
    for entry in args.copy:
        name, separator, folder = entry.partition("=")
        if not separator or not name or not folder:
            parser.error("a copy is given as NAME=FOLDER, not %s" % entry)
        if name in failed:
            unreadable = True
            notes.append("- %s: %s" % (name, failed.pop(name)))
            summaries.append([name, "0", "none", "no results", "", "FAIL"])
            continue
        try:
            copy = read_build(folder)
        except (Unreadable, OSError) as error:
            print("robustness_table: %s: %s" % (name, error), file=sys.stderr)
            unreadable = True
            notes.append("- %s: %s" % (name, error))
            summaries.append([name, "0", "none", "no results", "", "FAIL"])
            continue
        copy_rows, summary = compare(name, release, copy)
        rows.extend(copy_rows)
        summaries.append(summary)

    if failed:
        parser.error("failed copies not given with --copy: %s" % ", ".join(sorted(failed)))

    print("Summary")
    print("-------")
    print()
    print("Release build: %s" % os.path.abspath(args.release))
    print()
    print(table(("Copy", "Checks", "Worst move (ns)", "Figure", "Failed", "Result"), summaries))
    print()
    if notes:
        print("Copies without results:")
        print()
        print("\n".join(notes))
        print()
    print("Figures")
    print("-------")
    print()
    if rows:
        print("Times are in ns and level counts in cells.")
        print()
        print(table(("Copy", "Figure", "Mode", "Corner", "Clock", "Release", "Copy", "Move", "Limit",
                     "Result"), rows))
    else:
        print("No copy gave results.")

    if unreadable:
        return 2
    return 1 if any(summary[-1] != "pass" for summary in summaries) else 0


if __name__ == "__main__":
    sys.exit(main())
