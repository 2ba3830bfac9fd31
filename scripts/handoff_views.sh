#!/bin/bash
set -euo pipefail

top=${DESIGN_NAME:?}
handoff=${HANDOFF:?}
final=$FLOW_OUT/final/$top
python=${PYTHON:-python3}
work=$handoff/check
failures=()

for input in "$final.odb" "$final.v" "$final.pg.v" "$final.gds" "$final.slow.spef" "$final.fast.spef" \
             "$FLOW_OUT/floorplan.json" "$LIB_SLOW" "$LIB_FAST" "$SRAM_LIB" "$SRAM_LEF" "$TECH_LEF" \
             "$SDC_FUNC" "$SDC_SHIFT"; do
  if [ ! -f "$input" ]; then
    echo "handoff: missing $input" >&2
    exit 2
  fi
done
if [ -z "${PNR_RUN:-}" ]; then
  echo "handoff: PNR_RUN names no layout tool" >&2
  exit 2
fi

# Views of an earlier run are removed first, so that none of them can stand
# in for one that this run failed to write.
if [ "$(basename "$handoff")" != handoff ]; then
  echo "handoff: $handoff is not a hand-off folder" >&2
  exit 2
fi
rm -rf "$handoff"
mkdir -p "$handoff" "$work"
declare -A liberty=([slow]=$LIB_SLOW [fast]=$LIB_FAST)
declare -A sdc=([func]=$SDC_FUNC [shift]=$SDC_SHIFT)

# Each batch runs its jobs side by side, four at most, and records the ones
# that fail.
run_batch() {
  local entries=() entry
  for entry in "$@"; do
    bash -c "${entry#*=}" > "$work/${entry%%=*}.log" 2>&1 &
    entries+=("${entry%%=*}:$!")
  done
  for entry in "${entries[@]}"; do
    if ! wait "${entry##*:}"; then
      echo "handoff: ${entry%%:*} failed, see $work/${entry%%:*}.log" >&2
      tail -5 "$work/${entry%%:*}.log" >&2
      failures+=("${entry%%:*}")
    fi
  done
}

stop_on_failure() {
  if [ ${#failures[@]} -gt 0 ]; then
    echo "handoff: FAIL (${failures[*]})" >&2
    exit 1
  fi
  echo "handoff: $1 done at $SECONDS s"
}

# LAYOUT, NETLISTS AND PARASITICS
cp "$final.gds" "$final.v" "$final.pg.v" "$final.slow.spef" "$final.fast.spef" "$handoff/"

# CONSTRAINTS
# The constraints take their port delays from procedures of the sign-off
# command, which set them against the mean clock arrival of the routed tree.
# Each mode is read at each corner in its own session, its port delays are
# written as numbers, tried once, moved by what the trial missed at each
# port, and the result is read again and held to the slack of the original.
timing_session() {
  local corner=$1 constraints=$2 slacks=$3 delays=${4:-}
  echo "env HANDOFF_LIB=${liberty[$corner]} HANDOFF_NETLIST=$handoff/$top.v" \
    "HANDOFF_SPEF=$handoff/$top.$corner.spef HANDOFF_SDC=$constraints HANDOFF_SLACKS=$slacks" \
    "${delays:+HANDOFF_DELAYS=$delays} sta -no_init -exit flow/handoff_sdc.tcl"
}

jobs=()
for mode in func shift; do
  for corner in slow fast; do
    run=$mode.$corner
    jobs+=("$run.original=$(timing_session $corner ${sdc[$mode]} $work/$run.original.slacks $work/$run.delays)")
  done
done
run_batch "${jobs[@]}"
stop_on_failure "constraints read"

jobs=()
for mode in func shift; do
  for corner in slow fast; do
    run=$mode.$corner
    "$python" flow/handoff_sdc.py --sdc "${sdc[$mode]}" --delays "$work/$run.delays" --mode $mode \
      --corner $corner --out "$work/$run.trial.sdc"
    jobs+=("$run.trial=$(timing_session $corner $work/$run.trial.sdc $work/$run.trial.slacks)")
  done
done
run_batch "${jobs[@]}"
stop_on_failure "constraints tried"

jobs=()
for mode in func shift; do
  for corner in slow fast; do
    run=$mode.$corner
    "$python" flow/handoff_sdc.py --sdc "${sdc[$mode]}" --delays "$work/$run.delays" --mode $mode \
      --corner $corner --original-slacks "$work/$run.original.slacks" \
      --trial-slacks "$work/$run.trial.slacks" --summary "$work/$run.derivation.tsv" \
      --out "$handoff/$top.$run.sdc"
    jobs+=("$run.handoff=$(timing_session $corner $handoff/$top.$run.sdc $work/$run.handoff.slacks)")
  done
done
"$python" scripts/handoff_check.py sdc "$handoff"/$top.*.sdc || failures+=(constraints)
run_batch "${jobs[@]}"
for mode in func shift; do
  for corner in slow fast; do
    run=$mode.$corner
    "$python" scripts/handoff_check.py slacks --original "$work/$run.original.slacks" \
      --handoff "$work/$run.handoff.slacks" --label "$run" || failures+=("slack $run")
  done
done
stop_on_failure "constraints compared"

# LAYOUT
"$python" scripts/handoff_check.py gds --gds "$handoff/$top.gds" --plan "$FLOW_OUT/floorplan.json" \
  --top "$top" || failures+=(layout)

# TIMING VIEWS AND ABSTRACT
# The timing views take the hand-off constraints of mode func without the
# port driving cells, which would otherwise be counted into every arc. The
# layout tool runs one session at a time, since each takes all its threads.
for corner in slow fast; do
  grep -v '^set_driving_cell' "$handoff/$top.func.$corner.sdc" > "$work/views.$corner.sdc"
  if grep -q 'set_driving_cell' "$work/views.$corner.sdc"; then
    echo "handoff: a driving cell is left in $work/views.$corner.sdc" >&2
    failures+=("view constraints $corner")
  fi
  HANDOFF_CORNER=$corner HANDOFF_LIB=${liberty[$corner]} HANDOFF_SDC=$work/views.$corner.sdc \
  HANDOFF_DIR=$handoff $PNR_RUN flow/handoff.tcl > "$work/view.$corner.log" 2>&1 ||
    failures+=("timing view $corner")
done
HANDOFF_RAW_LEF=$work/$top.raw.lef $PNR_RUN flow/handoff_lef.tcl > "$work/abstract.log" 2>&1 ||
  failures+=(abstract)
if [ -f "$work/$top.raw.lef" ]; then
  "$python" flow/handoff_lef.py --raw "$work/$top.raw.lef" --tech-lef "$TECH_LEF" \
    --plan "$FLOW_OUT/floorplan.json" --top-layer "${SIGNAL_LAYERS##*-}" --out "$handoff/$top.lef" ||
    failures+=(abstract)
fi
stop_on_failure "layout, timing views and abstract"
"$python" scripts/handoff_check.py lef --lef "$handoff/$top.lef" --plan "$FLOW_OUT/floorplan.json" \
  --netlist "$handoff/$top.v" --top "$top" --tech-lef "$TECH_LEF" --layers "$SIGNAL_LAYERS" ||
  failures+=(abstract)
stop_on_failure "abstract checked"

# READING THE VIEWS
# The abstract goes into a fresh database with the two timing views, under a
# wrapper that instantiates the block, and a path through it is timed at
# each corner. The netlist with supplies is linked against the cell
# abstracts on its own.
"$python" scripts/handoff_check.py wrapper --netlist "$handoff/$top.v" --top "$top" \
  --name "${top}_wrapper" --out "$work/${top}_wrapper.v"
run_batch \
  "read.views=HANDOFF_DIR=$handoff HANDOFF_WRAPPER=$work/${top}_wrapper.v openroad -no_init -no_splash -threads 1 -exit scripts/handoff_read_views.tcl" \
  "read.supplies=HANDOFF_NETLIST=$handoff/$top.pg.v openroad -no_init -no_splash -threads 1 -exit scripts/handoff_read_netlist.tcl"
stop_on_failure "views read"
grep -h "^handoff_read" "$work/read.views.log" "$work/read.supplies.log"

# CLOCK REPORT
# A figure over its limit is kept in the report and listed, since the open
# misses stand in the pending list; a figure that could not be measured
# fails the hand-off.
clock=0
scripts/clock_report.sh "$BUILD" scripts/clock_limits.tcl "$handoff/clock" > "$work/clock.log" 2>&1 || clock=$?
if [ $clock -ge 2 ]; then
  cat "$work/clock.log" >&2
  failures+=("clock report")
elif [ $clock -eq 1 ]; then
  echo "handoff: clock figures over their limits:"
  grep -h " FAIL$" "$handoff"/clock/*.txt
fi
stop_on_failure "clock report"

ls -l "$handoff"
echo "handoff: every view written and read"
