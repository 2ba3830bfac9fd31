#!/usr/bin/env python3
import argparse
import csv
import json
import sys

import klayout.db as db

from placement_picture import Canvas

INK = 0x202020
MACRO_FILL = 0x9a9a9a
MACRO_FRAME = 0x505050
CHANNEL_FRAME = 0x000000

# COLOUR SCALE
# Each step holds the ratios above its lower edge up to its upper one. A
# full gcell (ratio 1) is still routable, so overflow starts above it.
STEPS = [
    (0.0, 0.1, 0xeef3f8),
    (0.1, 0.2, 0xd4e4f1),
    (0.2, 0.3, 0xb3cfe6),
    (0.3, 0.4, 0x8fb8d9),
    (0.4, 0.5, 0xa6d96a),
    (0.5, 0.6, 0xd9ef8b),
    (0.6, 0.7, 0xfee08b),
    (0.7, 0.8, 0xfdae61),
    (0.8, 0.9, 0xf46d43),
    (0.9, 1.0, 0xd73027),
    (1.0, 1.1, 0xa50026),
    (1.1, 1.25, 0x67001f),
    (1.25, None, 0x000000),
]
DIRECTIONS = [("h", "Horizontal"), ("v", "Vertical")]


def step_of(ratio):
    for number, (_low, high, _colour) in enumerate(STEPS):
        if high is None or ratio <= high + 1e-9:
            return number
    return len(STEPS) - 1


def read_map(path):
    gcells = []
    with open(path) as source:
        for row in csv.DictReader(source):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            figures = {key: (int(row[key + "_demand"]), int(row[key + "_capacity"])) for key, _title in DIRECTIONS}
            gcells.append((box, figures))
    if not gcells:
        sys.exit("congestion_picture: %s holds no gcells" % path)
    return gcells


def inside_macro(box, macros):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json")
    parser.add_argument("--caption", default="")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan) as source:
        plan = json.load(source)
    gcells = read_map(args.csv)

    canvas = Canvas()
    die_width = plan["die"]["width"]
    die_height = plan["die"]["height"]
    text_height = die_height / 40
    gap = die_width * 0.06
    step_layers = [canvas.layer(colour) for _low, _high, colour in STEPS]
    macro_layer = canvas.layer(MACRO_FILL, MACRO_FRAME)
    keepout_layer = canvas.layer(MACRO_FILL, MACRO_FRAME)
    channel_layer = canvas.layer(CHANNEL_FRAME, hollow=True, width=2)
    frame_layer = canvas.layer(INK, hollow=True, width=1)
    ink_layer = canvas.layer(INK)

    macro = plan["macro"]
    macros = [(placed["x"], placed["y"], placed["x"] + macro["width"], placed["y"] + macro["height"])
              for placed in plan["macros"]]
    keepout = plan["keepout"]
    field = plan["macro_field"]

    # Panels
    # The macros and the keep-out are drawn over their gcells, whose usage is
    # their own obstruction.
    summaries = []
    for panel, (key, title) in enumerate(DIRECTIONS):
        offset = panel * (die_width + gap)
        over = 0
        worst = 0.0
        for box, figures in gcells:
            demand, capacity = figures[key]
            if capacity <= 0:
                continue
            ratio = demand / capacity
            canvas.box(step_layers[step_of(ratio)], box[0] + offset, box[1], box[2] + offset, box[3])
            if not inside_macro(box, macros) and ratio > 1.0:
                over += 1
                worst = max(worst, ratio)
        summaries.append((title, over, worst))

        canvas.box(frame_layer, offset, 0, offset + die_width, die_height)
        canvas.box(keepout_layer, offset + keepout["x"], keepout["y"],
                   offset + keepout["x"] + keepout["width"], keepout["y"] + keepout["height"])
        for left, bottom, right, top in macros:
            canvas.box(macro_layer, left + offset, bottom, right + offset, top)
        for channel in plan["channels"]:
            canvas.box(channel_layer, field["west"] + offset, channel["y"], field["east"] + offset,
                       channel["y"] + channel["height"])
        heading = "%s demand over capacity, %d gcells over" % (title, over)
        if over:
            heading += ", worst %.2f" % worst
        canvas.text(ink_layer, offset, die_height + text_height * 0.6, heading, text_height)

    # Colour scale
    scale_y = -text_height * 3.2
    swatch = (2 * die_width + gap) / len(STEPS)
    for number, (low, high, _colour) in enumerate(STEPS):
        left = number * swatch
        canvas.box(step_layers[number], left, scale_y, left + swatch, scale_y + text_height * 1.2)
        label = "%.2g-%.3g" % (low, high) if high is not None else "over %.3g" % low
        canvas.text(ink_layer, left + swatch / 2, scale_y - text_height * 1.5, label, text_height * 0.8, "centre")
    canvas.text(ink_layer, 0, scale_y - text_height * 3.2,
                "Demand counts the tracks that obstructions and the layer adjustments take. "
                "Grey: macros and keep-out. Boxes: macro channels.", text_height * 0.8)

    # Caption
    if args.caption:
        canvas.text(ink_layer, 0, die_height + text_height * 2.4, args.caption, text_height * 1.1)

    window = db.DBox(-text_height, scale_y - text_height * 4.2, 2 * die_width + gap + text_height,
                     die_height + text_height * 4)
    height = canvas.save(args.out, args.width, window)
    for title, over, worst in summaries:
        print("congestion_picture: %s, %d gcells over capacity outside the macros" % (title.lower(), over))
    print("congestion_picture: wrote %s, %d x %d pixels" % (args.out, args.width, height))


if __name__ == "__main__":
    main()
