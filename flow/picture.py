#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.load_layer_props(args.layers)
    # The met5 straps cover the whole core and the labels clutter it, so both
    # are hidden.
    for layer in view.each_layer():
        if layer.source_layer in (64, 72, 81, 235) or layer.source_datatype in (5, 16):
            layer.visible = False
    view.max_hier()
    view.zoom_fit()

    # The picture keeps the die's aspect ratio at the requested width.
    box = view.active_cellview().cell.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print("picture: wrote %s, %d x %d pixels" % (args.out, args.width, height))


if __name__ == "__main__":
    main()
