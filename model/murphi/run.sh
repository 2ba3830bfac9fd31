#!/bin/sh
set -eu

if [ $# -ne 1 ]; then
    echo "usage: $0 BUILD_DIR" >&2
    exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
build=$1
threads=${MODEL_THREADS:-2}
limit=300
mkdir -p "$build"

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found" >&2
        exit 1
    fi
done

# BUILD
# Arguments: source model, name in the build folder.
build_model() {
    rumur --threads "$threads" --output "$build/$2.c" "$1"
    cc -O2 -mcx16 -o "$build/$2" "$build/$2.c" -lpthread
}

# CHECK
# Arguments: name, expected error message or empty for a clean pass.
run_model() {
    status=0
    start=$(date +%s)
    timeout "$limit" "$build/$1" >"$build/$1.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$build/$1.log" | awk '{print $1}' || true)

    if [ "$status" -eq 124 ]; then
        echo "FAIL: $1 ran past $limit s"
        return 1
    fi
    if [ -z "$2" ]; then
        if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$1.log"; then
            echo "FAIL: $1 (exit $status, see $build/$1.log)"
            return 1
        fi
        echo "PASS: $1, ${states:-?} states in $seconds s"
    else
        if [ "$status" -eq 0 ] || ! grep -q "$2" "$build/$1.log"; then
            echo "FAIL: $1 did not give the counterexample '$2' (exit $status)"
            return 1
        fi
        echo "PASS: $1 gives '$2' as expected, in $seconds s"
    fi
}

# Arguments: model, boolean constant to invert, variant name.
make_variant() {
    sed -e "s/^  $2: true;/  $2: false;/" -e t -e "s/^  $2: false;/  $2: true;/" \
        "$1" >"$build/$3.m"
    if cmp -s "$1" "$build/$3.m"; then
        echo "FAIL: constant $2 not found in $1"
        exit 1
    fi
}

failed=0

# PROTOCOL MODELS
build_model "$here/pool.m" pool
build_model "$here/pipeline.m" pipeline
run_model pool "" || failed=1
run_model pipeline "" || failed=1

# REJECTED READINGS
# Each must still give its counterexample.
make_variant "$here/pool.m" FLUSH_CLOSES_IN_ROUND_ONE pool_flush_round_one
make_variant "$here/pool.m" SEARCH_SKIPS_CURRENT pool_search_skips_current
make_variant "$here/pipeline.m" CLOSE_REFILLS_TAKEN_QUEUE pipeline_plain_queue_update
for variant in pool_flush_round_one pool_search_skips_current pipeline_plain_queue_update; do
    build_model "$build/$variant.m" "$variant"
done
run_model pool_flush_round_one "read of a word that this fill never wrote" || failed=1
run_model pool_search_skips_current "drain waits while a block is queued" || failed=1
run_model pipeline_plain_queue_update "every block is in exactly one place" || failed=1

exit $failed
