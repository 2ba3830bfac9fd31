#!/usr/bin/env bash
set -euo pipefail

design=${1:-rtl}
if [ "$design" != rtl ]; then
  design=$(realpath -m "$design")
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${XCHECK_DIR:-build/reset_xcheck}
design_json=${DESIGN_JSON:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
phases=${RESET_PHASES:-0 1 2 3}
limit=${XCHECK_TIMEOUT:-1800}

if [ -z "${PDK_ROOT:-}" ]; then
  echo "reset_xcheck: PDK_ROOT is not set" >&2
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# DESIGN FILES
# The RTL instantiates kit cells in its clock wrappers, so the cell models are
# loaded for the RTL as well as for a netlist.
case $design in
  rtl)
    name=rtl
    sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
    ;;
  *.f)
    name=$(basename "$design" .f)
    sources="-f $design"
    ;;
  *.v | *.sv)
    name=$(basename "$design" | sed 's/\.s\?v$//')
    sources=$design
    netlist=$design
    ;;
  *)
    echo "usage: $0 [rtl | FILELIST.f | NETLIST.v]" >&2
    exit 2
    ;;
esac

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" tb/reset_xcheck_tb.sv $sources; do
  case $file in
    -f) continue ;;
  esac
  if [ ! -f "$file" ]; then
    echo "reset_xcheck: missing $file" >&2
    exit 1
  fi
done

# The cell models are loaded without power pins.
if [ -n "${netlist:-}" ] && grep -q '\.VPWR(' "$netlist"; then
  echo "reset_xcheck: $design has power pins, write the netlist without them" >&2
  exit 1
fi

mkdir -p "$work/$name"
filelist=$work/$name/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  [ "$top" = salida_agg64 ] && echo "-DSALIDA_AGG64"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$sram"
  echo "$sources"
  echo "tb/reset_xcheck_tb.sv"
} > "$filelist"

# RUNS
# The reset starts in each of the four clk_core cycles of a clk_smp period.
status=0
for phase in $phases; do
  log=$work/$name/phase$phase.log
  start=$(date +%s)
  result=0
  timeout "$limit" tools/sim.sh "$filelist" reset_xcheck_tb "+reset_phase=$phase" > "$log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))

  if [ $result -eq 124 ]; then
    echo "reset_xcheck $name phase $phase: FAIL, time-out after ${limit} s ($log)"
    status=1
  elif [ $result -ne 0 ] || ! grep -q "^reset_xcheck: PASS" "$log"; then
    echo "reset_xcheck $name phase $phase: FAIL, exit $result, ${seconds} s ($log)"
    grep -m 12 -E "ERROR|Error|error|FAIL" "$log" | sed 's/^/  /' || true
    status=1
  else
    echo "reset_xcheck $name phase $phase: $(grep '^reset_xcheck: PASS' "$log" | sed 's/^reset_xcheck: //'), ${seconds} s"
  fi
done

exit $status
