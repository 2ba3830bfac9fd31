#!/usr/bin/env python3
"""Picture of the layout around the cells that an ECO added or moved."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def placed_cells(def_path, names):
    cells = {}
    units = 1000.0
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1) in names:
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=40.0)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    for line in open(args.changes):
        words = line.split()
        if len(words) == 2 and words[0] in ("added", "moved", "resized"):
            kinds.setdefault(words[1], words[0])
    if not kinds:
        raise SystemExit("picture: no added or moved cells in %s" % args.changes)
    sizes = cell_sizes(args.lef)
    cells = placed_cells(args.def_path, set(kinds))
    missing = set(kinds) - set(cells)
    if missing:
        raise SystemExit("picture: %d changed cells not in the DEF, such as %s" % (len(missing), sorted(missing)[0]))

    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.load_layer_props(args.layers)
    # Only li1 stays visible under the markers, to show where cells stand.
    for layer in view.each_layer():
        layer.visible = (layer.source_layer, layer.source_datatype) == (67, 20)

    # MARKERS
    # Added cells are outlined in one colour, moved or resized ones in another,
    # on marker layers that the GDS does not use.
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    colours = {"added": 0x00ff40, "moved": 0xffd000, "resized": 0xffd000}
    marker_layers = {}
    for kind, number in (("added", 1000), ("moved", 1001), ("resized", 1001)):
        if number not in marker_layers:
            marker_layers[number] = layout.layer(db.LayerInfo(number, 0))
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % number
            node.frame_color = colours[kind]
            node.fill_color = colours[kind]
            node.dither_pattern = 0
            node.width = 3
            view.insert_layer(view.end_layers(), node)
    for name, (master, x, y) in cells.items():
        width, height = sizes.get(master, (2.0, 2.72))
        number = 1000 if kinds[name] == "added" else 1001
        top.shapes(marker_layers[number]).insert(db.DBox(x, y, x + width, y + height))

    # The view frames the middle 90% of the cells in each direction; repair
    # buffers far along long nets are counted but left outside.
    xs = sorted(x for _, x, _ in cells.values())
    ys = sorted(y for _, _, y in cells.values())
    low = len(xs) // 20
    high = len(xs) - 1 - low
    box = db.DBox(xs[low], ys[low], xs[high] + 10, ys[high] + 10)
    outside = sum(1 for _, x, y in cells.values() if not box.contains(db.DPoint(x, y)))

    view.max_hier()
    view.zoom_box(box.enlarged(args.margin, args.margin))
    height = round(args.width * (box.height() + 2 * args.margin) / (box.width() + 2 * args.margin))
    view.save_image(args.out, args.width, max(300, min(height, 2 * args.width)))
    print("picture: %d cells marked, %d of them outside the %.0f x %.0f um shown, wrote %s"
          % (len(cells), outside, box.width(), box.height(), args.out))


if __name__ == "__main__":
    main()
