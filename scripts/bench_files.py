#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("bench_files: PDK_ROOT is not set")
    libs = os.path.join(pdk, "sky130A", "libs.ref")
    cells = os.path.join(libs, "sky130_fd_sc_hd", "verilog")
    sram = os.path.join(libs, "sky130_sram_macros", "verilog", "sky130_sram_2kbyte_1rw1r_32x512_8.v")

    # The kit's SRAM model prints every access; the bench uses a quiet copy.
    with open(sram) as source:
        text = source.read()
    text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1\s*;", "parameter VERBOSE = 0 ;", text)
    if count != 1:
        sys.exit("bench_files: no VERBOSE parameter in " + sram)
    os.makedirs(args.out, exist_ok=True)
    quiet = os.path.join(args.out, "sram_quiet.v")
    with open(quiet, "w") as target:
        target.write(text)

    with open(args.design) as source:
        design = json.load(source)
    defines = design["bench"].get("defines") or []
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="] + ["-D" + name for name in defines]
    lines += [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"), quiet]
    lines += design["files"] + design["bench"]["files"]
    with open(os.path.join(args.out, "files.f"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print("bench_files: %d files in %s" % (len(lines) - 2 - len(defines), os.path.join(args.out, "files.f")))


if __name__ == "__main__":
    main()
