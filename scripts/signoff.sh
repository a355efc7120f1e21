#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-8}
logs=build/signoff_run
rm -rf "$logs"
mkdir -p "$logs"

# Run one step, log it and record its result
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name started $(date -u +%H:%M)"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "pass $name $((SECONDS - start))" >> "$logs/results"
        echo "== $name passed in $((SECONDS - start)) s"
        return 0
    fi
    echo "fail $name $((SECONDS - start))" >> "$logs/results"
    echo "== $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log"
    return 1
}

# Build both levels to GDS in one make with two jobs: the top is placed with
# the placed partition's views, takes its trees and routing with those of the
# partition's repaired tree, and waits for the routed partition's views only
# in its repair round on the routed top. The stages that route in detail
# take turns on one lock (Makefile, ROUTE_LOCK).
run_step route_both make -j2 route-band_engine views-band_engine route-rtsa THREADS="$threads"

# Sign-off at every level, whatever the verdict
for level in band_engine rtsa; do
    run_step "signoff_$level" signoff run "signoff/$level.toml" -j "$jobs"
    tail -n 3 "$logs/signoff_$level.log"
done

# The project's own checks on the final databases
run_step measure make measure THREADS=4
run_step sims make sims
run_step rev_b_margin make rev-b-margin

# Summary
echo
cat "$logs/results"
grep -h "^SIGNOFF" "$logs"/signoff_*.log
failed=$(grep -c "^fail" "$logs/results")
echo "$(grep -c '^pass' "$logs/results") passed, $failed failed"
[ "$failed" -eq 0 ]
