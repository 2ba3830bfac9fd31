#!/usr/bin/env python3
"""Count the cells and nets that an ECO changed, from the start and end DEF."""
import argparse
import re


def read_def(path, fill):
    cells = {}
    nets = {}
    section = None
    current = None
    lines = []
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                if current is not None and section == "nets":
                    nets[current] = " ".join(lines)
                section = None
                current = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    if master not in fill:
                        cells[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    if current is not None:
                        nets[current] = " ".join(lines)
                    current = line.split()[1]
                    lines = [line.strip()]
                elif current is not None:
                    lines.append(line.strip())
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--end", required=True)
    parser.add_argument("--fill", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fill = set(args.fill)
    start_cells, start_nets = read_def(args.start, fill)
    end_cells, end_nets = read_def(args.end, fill)
    if not start_cells or not end_cells or not start_nets or not end_nets:
        raise SystemExit("a DEF has no components or no nets")

    added = sorted(set(end_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(end_cells))
    kept = set(start_cells) & set(end_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != end_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1:] != end_cells[name][1:])
    new_nets = sorted(set(end_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(end_nets))
    rerouted = sorted(name for name in set(start_nets) & set(end_nets) if start_nets[name] != end_nets[name])

    lines = [
        "cells besides fill at the start: %d, at the end: %d" % (len(start_cells), len(end_cells)),
        "cells added: %d" % len(added),
        "cells removed: %d" % len(removed),
        "cells resized: %d" % len(resized),
        "cells moved: %d" % len(moved),
        "nets added: %d" % len(new_nets),
        "nets removed: %d" % len(gone_nets),
        "nets of the start with other pins or wires: %d" % len(rerouted),
    ]
    masters = {}
    for name in added:
        masters[end_cells[name][0]] = masters.get(end_cells[name][0], 0) + 1
    lines.append("added by cell: " + ", ".join("%s %d" % (m.replace("sky130_fd_sc_hd__", ""), n)
                                               for m, n in sorted(masters.items())))
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            lines.append("%s %s" % (title, name))
    for name in rerouted:
        lines.append("net %s" % name)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))


if __name__ == "__main__":
    main()
