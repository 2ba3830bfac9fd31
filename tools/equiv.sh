#!/usr/bin/env bash
# Usage: tools/equiv.sh [--ref-root DIR] [--ref-design FILE] NETLIST [STAGES_DIR]
set -euo pipefail

usage() {
  echo "usage: $0 [--ref-root DIR] [--ref-design FILE] NETLIST [STAGES_DIR]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd -P)
ref_root=$root
ref_design=
while [ $# -gt 0 ]; do
  case $1 in
    --ref-root) [ $# -ge 2 ] || usage; ref_root=$(readlink -e "$2"); shift 2 ;;
    --ref-design) [ $# -ge 2 ] || usage; ref_design=$(readlink -e "$2"); shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  usage
fi

# The reference's design description lists its sources relative to its root
# and names the top, which the netlist must have too.
ref_design=${ref_design:-$ref_root/design.json}
netlist=$(readlink -e "$1")
stages=${2:+$(readlink -e "$2")}
work=$(readlink -m "${EQUIV_DIR:-$root/build/equiv}")
wall_s=${EQUIV_WALL_S:-1800}
threads=${EQUIV_THREADS:-4}
libs=$(readlink -e "$PDK_ROOT")/sky130A/libs.ref
cell_lib=$libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$ref_design")
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$ref_design")

rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
cd "$ref_root"
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}"

# CANDIDATE
# The RTL ties scan_out low while the layout drives it from the chains, so the
# port is turned into a plain wire in a copy of the netlist.
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
top = sys.argv[3]
header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit('equiv: no module %s in %s' % (top, sys.argv[1]))
ports = [name.strip() for name in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('equiv: %s has no port scan_out' % top)
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text)
if count != 1:
    sys.exit('equiv: expected one declaration of scan_out, found %d' % count)
open(sys.argv[2], 'w').write(text)
PY

# JOB
sed -e "s|@CELL_LIB@|$cell_lib|" -e "s|@SRAM_LIB@|$sram_lib|" \
  -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall_s|" -e "s|@TOP@|$top|" \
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
echo "equiv: $netlist equals the RTL of $top in $ref_root"
