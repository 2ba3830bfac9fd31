#!/usr/bin/env python3
import argparse
import json
import re
import sys


def routing_layers(tech_lef):
    """Routing layers of the technology LEF, from the lowest up."""
    with open(tech_lef) as lef:
        text = lef.read()
    return re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING\s*;", text, re.M)


def die_less_box(width, height, box):
    """Up to four rectangles that cover the die except the box."""
    x0, y0, x1, y1 = box
    pieces = [
        (0.0, 0.0, x0, height),
        (x1, 0.0, width, height),
        (x0, 0.0, x1, y0),
        (x0, y1, x1, height),
    ]
    return [piece for piece in pieces if piece[2] - piece[0] > 0 and piece[3] - piece[1] > 0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan) as plan_file:
        plan = json.load(plan_file)
    width = plan["die"]["width"]
    height = plan["die"]["height"]
    keepout = plan["keepout"]
    box = (keepout["x"], keepout["y"], keepout["x"] + keepout["width"], keepout["y"] + keepout["height"])

    with open(args.raw) as raw:
        text = raw.read()
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        sys.exit("handoff_lef: %s has no obstructions" % args.raw)
    used = re.findall(r"^\s*LAYER (\S+) ;", match.group(1), re.M)

    # The abstract blocks every layer in use over the whole die, the PLL
    # keep-out included. The obstructions are redrawn round the keep-out on
    # the routing layers up to the top signal layer. The supply straps above
    # them are pins, and the chip routes to them.
    routing = routing_layers(args.tech_lef)
    if args.top_layer not in routing:
        sys.exit("handoff_lef: %s is no routing layer of %s" % (args.top_layer, args.tech_lef))
    allowed = routing[:routing.index(args.top_layer) + 1]
    layers = [layer for layer in allowed if layer in used]
    if not layers:
        sys.exit("handoff_lef: no routing layer in use up to %s" % args.top_layer)

    lines = ["  OBS"]
    for layer in layers:
        lines.append("    LAYER %s ;" % layer)
        for x0, y0, x1, y1 in die_less_box(width, height, box):
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, y1))
    lines.append("  END")
    text = text[:match.start()] + "\n".join(lines) + "\n" + text[match.end():]
    with open(args.out, "w") as lef:
        lef.write(text)
    print("handoff_lef: obstructions on %s round the keep-out %.2f x %.2f um" %
          (" ".join(layers), keepout["width"], keepout["height"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
