#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYOUT FROM THE DEF
    # The technology file lists its LEF by a path relative to the DEF, which
    # breaks when the DEF is elsewhere, so the LEFs are given by full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder, and a macro
    # whose LEF it misses is flipped about its own origin, so the paths are
    # made absolute.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # Blockages steer the tools only, so they stay out of the mask data.
    options.lefdef_config.produce_blockages = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds: no top cell %s in %s" % (args.top, args.def_file))

    # CELL LAYOUTS
    # The cells read from the LEF hold only pins and outlines. They are
    # emptied, and reading the cell and macro GDS files fills them again.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            missing.append(cell.name)
    if missing:
        sys.exit("gds: no layout for %s" % ", ".join(sorted(missing)))

    # PINS
    # The kit's DRC deck reads pins on datatype 20 with the drawn metal, so
    # every pin shape on datatype 16 is copied there.
    for layer_number in (68, 69, 70, 71, 72):
        pin = layout.find_layer(layer_number, 16)
        if pin is None:
            continue
        drawing = layout.layer(layer_number, 20)
        top.shapes(drawing).insert(top.shapes(pin))

    # Only the top and what it calls are written. The cell GDS files bring
    # every library cell, and the rest would stand as extra top cells.
    save = db.SaveLayoutOptions()
    save.clear_cells()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print("gds: wrote %s with %d cells" % (args.out, len(list(top.called_cells())) + 1))


if __name__ == "__main__":
    main()
