#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST CHAINS" >&2
  exit 2
fi
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${SCAN_DIR:-build/scan_shift}
limit=${SCAN_TIMEOUT:-1800}

if [ -z "${PDK_ROOT:-}" ]; then
  echo "scan_shift: PDK_ROOT is not set" >&2
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" tb/scan_shift_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing $file" >&2
    exit 1
  fi
done

# The cell models are loaded without power pins.
if grep -q '\.VPWR(' "$netlist"; then
  echo "scan_shift: $netlist has power pins, write the netlist without them" >&2
  exit 1
fi

# CHAIN LENGTHS
# Every line "chain INDEX LENGTH" gives the number of scan cells between
# scan_in[INDEX] and scan_out[INDEX]. Other lines are ignored.
lengths=$(awk '
  $1 == "chain" {
    if ($2 !~ /^[0-7]$/ || $3 !~ /^[0-9]+$/ || $3 == 0 || ($2 in seen)) {
      printf "bad chain line %d: %s\n", NR, $0 > "/dev/stderr"
      failed = 1
    }
    seen[$2] = $3
    total += $3
  }
  END {
    for (i = 0; i < 8; i++) {
      if (!(i in seen)) {
        printf "chain %d is not described\n", i > "/dev/stderr"
        failed = 1
      }
    }
    if (failed) {
      exit 1
    }
    for (i = 0; i < 8; i++) {
      printf "+chain_length%d=%d\n", i, seen[i]
    }
    printf "total %d\n", total
  }' "$chains") || { echo "scan_shift: unusable chain description $chains" >&2; exit 1; }

plusargs=$(echo "$lengths" | grep '^+')
described=$(echo "$lengths" | sed -n 's/^total //p')
scan_cells=$(grep -cE '^\s*sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+\s' "$netlist" || true)
echo "scan_shift: $described scan cells described in $chains, $scan_cells scan cells in $netlist"

# RUN
mkdir -p "$work"
filelist=$work/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  grep -q '^module salida_agg64\b' "$netlist" && echo "-DSALIDA_AGG64"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$sram"
  echo "$netlist"
  echo "tb/scan_shift_tb.sv"
} > "$filelist"

log=$work/scan_shift.log
start=$(date +%s)
result=0
# shellcheck disable=SC2086
timeout "$limit" tools/sim.sh "$filelist" scan_shift_tb $plusargs > "$log" 2>&1 || result=$?
seconds=$(( $(date +%s) - start ))

if [ $result -eq 124 ]; then
  echo "scan_shift: FAIL, time-out after ${limit} s ($log)"
  exit 1
fi
if [ $result -ne 0 ] || ! grep -q "^scan_shift: PASS" "$log"; then
  echo "scan_shift: FAIL, exit $result, ${seconds} s ($log)"
  grep -m 12 -E "ERROR|Error|error|FAIL" "$log" | sed 's/^/  /' || true
  exit 1
fi
echo "$(grep '^scan_shift: PASS' "$log"), ${seconds} s"
