#!/bin/bash
set -uo pipefail

out=$(realpath -m "${1:?usage: robustness.sh OUT_DIR [NAME...]}")
shift
if [ -n "${RELEASE_REPORTS:-}" ]; then
  RELEASE_REPORTS=$(realpath -m "$RELEASE_REPORTS")
fi
cd "$(dirname "$0")/.."
root=$(pwd -P)
cases=tests/cases/robustness
cores=${NUM_CORES:-8}
level=${LEVEL:-salida_agg}
case $level in
  salida_agg) flow=build/flow ;;
  salida_agg64) flow=build/salida_agg64/flow ;;
  *)
    echo "robustness: unknown level $level" >&2
    exit 2
    ;;
esac
release=${RELEASE_REPORTS:-$flow/reports}

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(pin_x_5nm pin_x_20nm pin_x_50nm pin_y_5nm pin_y_20nm pin_y_50nm and2_0_allowed o21ai_0_kept_out)
fi
for name in "${names[@]}"; do
  if [ ! -f "$cases/$name.patch" ]; then
    echo "robustness: no change $cases/$name.patch" >&2
    exit 2
  fi
done

# A copy inside the work tree would be listed as untracked and copied into
# the next one.
case "$out/" in
  "$root"/*)
    echo "robustness: $out is inside the project, give a folder outside it" >&2
    exit 2
    ;;
esac
mkdir -p "$out"

# SOURCE
# Every copy starts from one snapshot of the work tree, uncommitted edits and
# new files included. Files deleted in the work tree but still in the index
# are left out.
{
  echo "commit $(git rev-parse HEAD)"
  echo "level $level"
  echo "threads $cores"
  git status --short
} > "$out/source.txt"
git diff HEAD > "$out/source.diff"
if ! git ls-files -z --cached --others --exclude-standard |
     while IFS= read -r -d '' file; do
       if [ -e "$file" ] || [ -L "$file" ]; then
         printf '%s\0' "$file"
       fi
     done | tar --null -T - -cf "$out/source.tar"; then
  echo "robustness: the work tree could not be copied" >&2
  exit 2
fi

# The flow repeats exactly only at one thread count, so copies built with
# another count than the release build are not comparable with it.
release_cores=$(sed -n 's/^env NUM_CORES=//p' "$release/../9_final.sha256" 2>/dev/null)
if [ "$release_cores" != "$cores" ]; then
  echo "robustness: the release build used ${release_cores:-an unknown number of} threads and the copies use $cores" |
    tee -a "$out/source.txt" >&2
fi

run_copy() {
  local name=$1
  local copy=$out/$name
  local log=$copy/run.log
  local start=$SECONDS
  rm -rf "$copy"
  mkdir -p "$copy/src"
  echo "$name: copy and patch" > "$log"

  if ! tar -xf "$out/source.tar" -C "$copy/src" >> "$log" 2>&1; then
    echo "copy-failed" > "$copy/status"
    return
  fi
  if ! patch -p1 --forward --batch --no-backup-if-mismatch -d "$copy/src" \
       < "$cases/$name.patch" >> "$log" 2>&1; then
    echo "patch-failed" > "$copy/status"
    return
  fi

  echo "$name: make LEVEL=$level final NUM_CORES=$cores" >> "$log"
  if ! make --no-print-directory -C "$copy/src" LEVEL="$level" final NUM_CORES="$cores" >> "$log" 2>&1; then
    echo "flow-failed" > "$copy/status"
    echo "$name: flow failed after $((SECONDS - start)) s" >> "$log"
    return
  fi

  # The report exits 1 when a figure is over its limit, which make turns
  # into its own exit code 2, so the two are told apart by make's message.
  echo "$name: make LEVEL=$level clock-report NUM_CORES=$cores" >> "$log"
  local report=$copy/clock_report.log
  make --no-print-directory -C "$copy/src" LEVEL="$level" clock-report NUM_CORES="$cores" > "$report" 2>&1
  local code=$?
  cat "$report" >> "$log"
  local results=$copy/src/$flow/reports/clock
  local missing=0
  for run in func.slow func.fast shift.slow shift.fast; do
    [ -s "$results/$run.txt" ] || missing=1
  done
  if [ "$code" -eq 0 ] && [ "$missing" -eq 0 ]; then
    echo "pass" > "$copy/status"
  elif [ "$missing" -eq 0 ] && grep -q "clock-report\] Error 1$" "$report" &&
       grep -q "^clock_report: FAIL" "$report"; then
    echo "over-limit" > "$copy/status"
  else
    echo "report-failed" > "$copy/status"
  fi
  # CHANNEL AND REGION REPORTS AND SIGN-OFF SLACK CHECK
  # Each copy that routed also gets the channel and east region reports, and the sign-off's
  # electrical, slack and clocks checks in a folder of their own. Their
  # results go into the second table; a copy whose checks fail or don't run
  # fails there.
  if [ -s "$copy/src/$flow/final/$level.def" ]; then
    echo "$name: make LEVEL=$level channel-report NUM_CORES=$cores" >> "$log"
    make --no-print-directory -C "$copy/src" LEVEL="$level" channel-report NUM_CORES="$cores" > "$copy/channel_report.log" 2>&1
    echo "channel report exit $?" >> "$log"
    echo "$name: make LEVEL=$level region-report NUM_CORES=$cores" >> "$log"
    make --no-print-directory -C "$copy/src" LEVEL="$level" region-report NUM_CORES="$cores" > "$copy/region_report.log" 2>&1
    echo "region report exit $?" >> "$log"
    if [ "${ROBUSTNESS_SIGNOFF:-1}" = "1" ]; then
      echo "$name: signoff run --only electrical,slack,clocks" >> "$log"
      (cd "$copy/src" && signoff run "signoff/$level.toml" --only electrical,slack,clocks \
         --out "$copy/signoff" -j "${SIGNOFF_JOBS:-4}") > "$copy/signoff.log" 2>&1
      echo "signoff exit $?" >> "$log"
    fi
  fi
  echo "$name: $(cat "$copy/status") after $((SECONDS - start)) s" >> "$log"
}

# COPIES
# Each copy has its own build folder. COPY_JOBS copies run side by side,
# each at the release build's thread count.
jobs=${COPY_JOBS:-1}
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "robustness: $name, log $out/$name/run.log"
  run_copy "$name" &
done
wait

status=0
table_copies=()
for name in "${names[@]}"; do
  result=$(cat "$out/$name/status" 2>/dev/null || echo no-status)
  echo "robustness: $name $result"
  table_copies+=(--copy "$name=$out/$name/src/$flow/reports")
  case $result in
    pass|over-limit) ;;
    *)
      table_copies+=(--failed "$name=$result, see $out/$name/run.log")
      status=2
      ;;
  esac
done

# TABLE
# Every copy goes into the table, failed ones too, where they show as having
# no results.
table=$out/robustness.rst
python3 scripts/robustness_table.py --release "$release" "${table_copies[@]}" > "$table"
code=$?
cat "$table"
if [ "$code" -ne 0 ] && [ "$status" -eq 0 ]; then
  status=$code
fi
if [ "${ROBUSTNESS_SIGNOFF:-1}" = "1" ]; then
  slack_copies=()
  for name in "${names[@]}"; do
    slack_copies+=(--copy "$name=$out/$name")
  done
  python3 scripts/robustness_slack.py --reports "$flow/reports" --region "${slack_copies[@]}" > "$out/robustness_slack.rst"
  code=$?
  cat "$out/robustness_slack.rst"
  if [ "$code" -ne 0 ] && [ "$status" -eq 0 ]; then
    status=$code
  fi
fi
for name in "${names[@]}"; do
  printf '%-18s %s\n' "$name" "$(cat "$out/$name/status")"
done
exit $status
