#!/bin/bash
set -euo pipefail

build=${1:?usage: clock_report.sh BUILD_DIR [LIMITS] [REPORT_DIR] [FINAL_DIR]}
limits=${2:-scripts/clock_limits.tcl}
levels=${CLOCK_LEVELS:-scripts/clock_levels.tcl}
top=${DESIGN_NAME:-salida_agg}
stage=${CLOCK_STAGE:-}
final=${4:-$build/flow/final}
reports=${3:-$build/flow/reports/clock${stage:+_$stage}}
mkdir -p "$reports"
rm -rf "${reports:?}"/*

# ESTIMATE
# With CLOCK_STAGE (6_cts, 7_global_route), the report reads that stage's
# layout with its wires as the router estimates them (CLOCK_ESTIMATE,
# placement or global_routing), written next to the report by the layout
# tool that PNR_RUN names. The estimate is the same at both corners.
if [ -n "$stage" ]; then
  estimate=${CLOCK_ESTIMATE:-placement}
  database=$build/flow/$stage.odb
  final=$reports/estimate
  if [ ! -f "$database" ] || [ -z "${PNR_RUN:-}" ]; then
    echo "clock_report: no layout $database, or PNR_RUN names no layout tool" >&2
    exit 2
  fi
  mkdir -p "$final"
  if ! CLOCK_DB=$database CLOCK_ESTIMATE=$estimate CLOCK_SPEF=$final/$top.slow.spef \
       CLOCK_NETLIST=$final/$top.v $PNR_RUN scripts/clock_estimate.tcl > "$reports/estimate.log" 2>&1; then
    echo "clock_report: the $estimate estimate of $database failed, see $reports/estimate.log" >&2
    exit 2
  fi
  ln -sf "$top.slow.spef" "$final/$top.fast.spef"
fi

for input in "$final/$top.v" "$final/$top.slow.spef" "$final/$top.fast.spef" \
             "$LIB_SLOW" "$LIB_FAST" "$SRAM_LIB" "$SDC_FUNC" "$SDC_SHIFT" "$limits" "$levels"; do
  if [ ! -f "$input" ]; then
    echo "clock_report: missing $input" >&2
    exit 2
  fi
done

# One timer session for each mode and corner, four at a time. The func slow
# session also lists the clock tree cells and measures the record gate loads.
declare -A liberty=([slow]=$LIB_SLOW [fast]=$LIB_FAST)
declare -A sdc=([func]=$SDC_FUNC [shift]=$SDC_SHIFT)
runs=()
for corner in slow fast; do
  for mode in func shift; do
    run=$mode.$corner
    cell_list=
    gate_table=
    if [ "$run" = func.slow ]; then
      cell_list=$reports/clock_cells.txt
      gate_table=$reports/record_gates.txt
    fi
    CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_LIMITS=$limits CLOCK_TOP=$top \
    CLOCK_LEVELS=$levels CLOCK_CELL_LIST=$cell_list CLOCK_GATE_TABLE=$gate_table \
    CLOCK_RESULTS=$reports/$run.txt CLOCK_LIBERTY=${liberty[$corner]} \
    CLOCK_MACRO_LIBERTY=$SRAM_LIB CLOCK_NETLIST=$final/$top.v \
    CLOCK_SDC=${sdc[$mode]} CLOCK_SPEF=$final/$top.$corner.spef \
      sta -no_init -exit scripts/clock_report.tcl > "$reports/$run.log" 2>&1 &
    runs+=("$run:$!")
  done
done

status=0
for entry in "${runs[@]}"; do
  run=${entry%%:*}
  code=0
  wait "${entry##*:}" || code=$?
  if [ "$code" -ne 0 ] && [ "$code" -ne 1 ]; then
    echo "clock_report: $run could not run (exit $code), see $reports/$run.log" >&2
    grep -h "^clock_report:" "$reports/$run.log" >&2 || true
    status=2
  elif [ "$code" -eq 1 ] && [ "$status" -eq 0 ]; then
    status=1
  fi
  if [ "$code" -le 1 ] && [ ! -s "$reports/$run.txt" ]; then
    echo "clock_report: $run wrote no results, see $reports/$run.log" >&2
    status=2
  elif [ "$code" -eq 1 ] && ! grep -q " FAIL$" "$reports/$run.txt"; then
    echo "clock_report: $run failed without a figure over its limit, see $reports/$run.log" >&2
    status=2
  fi
done
if [ ! -s "$reports/clock_cells.txt" ]; then
  echo "clock_report: no clock cell list, see $reports/func.slow.log" >&2
  status=2
fi
if [ ! -s "$reports/record_gates.txt" ] || ! grep -q " record-gate-load " "$reports/func.slow.txt" 2>/dev/null; then
  echo "clock_report: no record gate load, see $reports/func.slow.log" >&2
  status=2
fi

# TABLE
# The table refuses a line that it can't read, and that fails the report.
# Results files are named MODE.CORNER.txt, which leaves out the cell list.
table=$reports/clock_report.rst
if ! cat "$reports"/*.*.txt 2>/dev/null | python3 scripts/clock_table.py > "$table"; then
  echo "clock_report: the results could not be read into a table" >&2
  status=2
fi

# EARLIEST AND LATEST SINKS
# Each run names the earliest and latest sink of every clock with its leaf
# and cell; a run without them fails the report.
{
  echo
  echo "Earliest and latest sinks"
  echo "-------------------------"
  echo
  echo "::"
  echo
  for run in func.slow func.fast shift.slow shift.fast; do
    if ! grep -q "^sink " "$reports/$run.log" 2>/dev/null; then
      echo "clock_report: $run names no earliest or latest sink, see $reports/$run.log" >&2
      status=2
    fi
    grep -h "^sink " "$reports/$run.log" 2>/dev/null | awk '{printf "  %-5s %-4s %-8s %-8s %s  %s  leaf %s (%s)\n", $2, $3, $4, $6, $5, $7, $8, $9}'
  done
} >> "$table"

# REGIONS
{
  echo
  echo "Earliest and latest sinks by region"
  echo "-----------------------------------"
  echo
  echo "::"
  echo
  for run in func.slow func.fast shift.slow shift.fast; do
    if ! grep -q "^region " "$reports/$run.log" 2>/dev/null; then
      echo "clock_report: $run names no region's sinks, see $reports/$run.log" >&2
      status=2
    fi
    grep -h "^region " "$reports/$run.log" 2>/dev/null | awk '{printf "  %-5s %-4s %-14s %-8s %s  %s  leaf %s (%s)\n", $2, $3, $4, $6, $5, $7, $8, $9}'
  done
} >> "$table"
cat "$table"
if [ "$status" -ne 0 ]; then
  echo "clock_report: FAIL" >&2
  grep -h " FAIL$" "$reports"/*.*.txt >&2 || true
else
  echo "clock_report: every figure within its limit"
fi
exit $status
