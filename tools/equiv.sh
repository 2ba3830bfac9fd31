#!/usr/bin/env bash
# Usage: tools/equiv.sh NETLIST [STAGES_DIR]
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST [STAGES_DIR]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd -P)
netlist=$(readlink -e "$1")
stages=${2:+$(readlink -e "$2")}
work=$(readlink -m "${EQUIV_DIR:-$root/build/equiv}")
wall_s=${EQUIV_WALL_S:-1800}
threads=${EQUIV_THREADS:-4}
libs=$(readlink -e "$PDK_ROOT")/sky130A/libs.ref
cell_lib=$libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
cd "$root"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
gatesyn ref --top salida_agg --lib "$cell_lib" --lib "$sram_lib" \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}"

# CANDIDATE
# The RTL ties scan_out low while the layout drives it from the chains, so the
# port is turned into a plain wire in a copy of the netlist.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r'\bmodule\s+salida_agg\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit('equiv: no module salida_agg in ' + sys.argv[1])
ports = [name.strip() for name in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('equiv: salida_agg has no port scan_out')
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text)
if count != 1:
    sys.exit('equiv: expected one declaration of scan_out, found %d' % count)
open(sys.argv[2], 'w').write(text)
PY

# JOB
sed -e "s|@CELL_LIB@|$cell_lib|" -e "s|@SRAM_LIB@|$sram_lib|" \
  -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall_s|" \
  "$root/tools/eqcheck.yaml" > "$work/job.yaml"
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  echo "hints: ['in/stages']" >> "$work/job.yaml"
fi

# PROOF
# Only exit 0 is a proof. A time-out or an open point ends as 2 and fails too.
cd "$work"
status=0
timeout $((wall_s + 300)) eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equiv: eqcheck ended with $status, see $work/eqcheck.log" >&2
  exit 1
fi
echo "equiv: $netlist equals the RTL"
