#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-6}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Run one step, log it and record its result
run_step() {
    local group=$1
    local name=$2
    shift 2
    local start=$SECONDS
    echo "== $group: $name started"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "pass $name" >> "$logs/$group.results"
        echo "== $group: $name passed in $((SECONDS - start)) s"
    else
        echo "fail $name" >> "$logs/$group.results"
        echo "== $group: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log"
        return 1
    fi
}

# Model, benches and mutants
function_group() {
    run_step function model python3 -m pytest -q model
    run_step function reorder_clear_proof make reorder-clear-proof
    run_step function signoff_band_engine \
        signoff run signoff/band_engine.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_band_engine" -j "$jobs"
    run_step function signoff_rtsa \
        signoff run signoff/rtsa.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_rtsa" -j "$jobs"
}

# Flow through placement, own checks and early sign-off. The top is placed
# with the views of the placed partition, as in the full build.
flow_group() {
    run_step flow place_band_engine make place-band_engine THREADS="$threads" || return 1
    run_step flow check_band_engine make check-band_engine THREADS="$threads"
    run_step flow check_band_engine_bad make check-band_engine-bad THREADS="$threads"
    run_step flow early_band_engine make early-band_engine THREADS="$threads"
    run_step flow views_band_engine make views-placed-band_engine THREADS="$threads" || return 1
    run_step flow place_rtsa make place-rtsa THREADS="$threads" || return 1
    run_step flow check_rtsa make check-rtsa THREADS="$threads"
    run_step flow check_rtsa_bad make check-rtsa-bad THREADS="$threads"
    run_step flow check_abstract_bad make check-abstract-bad THREADS="$threads"
    run_step flow early_rtsa make early-rtsa THREADS="$threads"
}

# Run both groups side by side
function_group > "$logs/function.out" 2>&1 &
function_pid=$!
flow_group > "$logs/flow.out" 2>&1 &
flow_pid=$!
wait "$function_pid"
wait "$flow_pid"
cat "$logs/function.out" "$logs/flow.out"

# Count the results; a step that never ran counts as failed
expected="model reorder_clear_proof signoff_band_engine signoff_rtsa place_band_engine check_band_engine check_band_engine_bad early_band_engine views_band_engine place_rtsa check_rtsa check_rtsa_bad check_abstract_bad early_rtsa"
passed=0
failed=0
for step in $expected; do
    if grep -qx "pass $step" "$logs"/*.results 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        grep -qx "fail $step" "$logs"/*.results 2>/dev/null || echo "not run: $step"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
