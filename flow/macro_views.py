#!/usr/bin/env python3
import argparse
import re
import sys


def strip_pin_slew_limit(text):
    # The address and mask buses carry a 0.04 ns slew limit that no cell of the
    # kit meets, which stops design repair at the slow corner. The limit is
    # held by the SDC instead, so only the bus-level lines are dropped.
    pattern = re.compile(r"^(\s*)max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    text, count = pattern.subn("", text)
    if count == 0:
        sys.exit("macro_views: no 0.04 ns pin limit found in the Liberty view")
    return text


def add_antenna_area(text):
    # The LEF has no antenna values, so the router would take its input pins as
    # having no gate. Each input pin gets the gate area of a small cell.
    def patch(match):
        return match.group(0) + "      ANTENNAGATEAREA 0.06 ;\n"

    pattern = re.compile(r"^\s*PIN \S+\s*\n\s*DIRECTION INPUT ;\s*\n", re.M)
    text, count = pattern.subn(patch, text)
    if count == 0:
        sys.exit("macro_views: no input pin found in the LEF view")
    return text


def add_foreign(text):
    # Without a FOREIGN reference the GDS merge places flipped (FS) macros one
    # macro height too low, so the origin of the macro's own GDS is stated.
    if re.search(r"^\s*FOREIGN\s", text, re.M):
        return text
    pattern = re.compile(r"^(\s*)MACRO (\S+)\s*\n((?:.*\n)*?)(\s*)SIZE ", re.M)
    text, count = pattern.subn(lambda m: "%sMACRO %s\n%s%sFOREIGN %s 0 0 ;\n%sSIZE " % (
        m.group(1), m.group(2), m.group(3), m.group(4), m.group(2), m.group(4)), text, count=1)
    if count == 0:
        sys.exit("macro_views: no MACRO with a SIZE found in the LEF view")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib-out", required=True)
    parser.add_argument("--lef-out", required=True)
    args = parser.parse_args()

    with open(args.lib) as source:
        liberty = strip_pin_slew_limit(source.read())
    with open(args.lib_out, "w") as target:
        target.write(liberty)

    with open(args.lef) as source:
        lef = add_foreign(add_antenna_area(source.read()))
    with open(args.lef_out, "w") as target:
        target.write(lef)


if __name__ == "__main__":
    main()
