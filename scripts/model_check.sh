#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 BENCH_DIR" >&2
  exit 2
fi
out=$1
files=$out/files.f
if [ ! -f "$files" ]; then
  echo "model_check: FAIL: no $files" >&2
  exit 1
fi

# BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module salida_agg_tb -f "$files" --Mdir "$out/obj" -o salida_agg_tb \
  --build-jobs "${NUM_CORES:-4}" \
  > "$out/verilate.log" 2>&1

# RUNS
# Each bench run prints its words and beats with +dump, and the reference
# model encodes the words itself and compares every block bit by bit.
design_json=${DESIGN_JSON:-design.json}
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_json")
channels=$(grep -q SALIDA_AGG64 "$files" && echo 64 || echo 56)
status=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  log=$out/$name.log
  # shellcheck disable=SC2086
  if ! "$out/obj/salida_agg_tb" $plusargs +dump +period_ns=13.333 > "$log" 2>&1; then
    echo "model_check: FAIL: bench run $plusargs, see $log"
    status=1
    continue
  fi
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "model_check: FAIL: bench run $plusargs did not pass"
    status=1
    continue
  fi
  if python3 model/salida_model.py --check "$log" --channels "$channels" > "$log.model" 2>&1; then
    echo "model_check: $plusargs: $(tail -n 1 "$log.model")"
  else
    echo "model_check: FAIL: $plusargs: $(tail -n 1 "$log.model")"
    status=1
  fi
done
exit $status
