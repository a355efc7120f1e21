#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-8}
band_jobs=${SIGNOFF_BAND_JOBS:-4}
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

# Build both levels to GDS with two make jobs: the top is placed with the
# placed partition's views and takes its trees and first routing with those of
# the partition's repaired tree, while the partition is routed. The stages
# that route in detail take turns on one lock (Makefile, ROUTE_LOCK).
run_step route_band make -j2 route-band_engine views-band_engine build/rtsa/6_4_route.odb THREADS="$threads"

# The partition's sign-off runs beside the top's repair stages on the routed
# top, which are the first to read the routed partition's views.
run_step signoff_band_engine signoff run signoff/band_engine.toml -j "$band_jobs" &
band_signoff=$!
run_step route_rtsa make route-rtsa THREADS="$threads"
wait "$band_signoff"

# The top's sign-off beside the project's own checks on the final databases,
# whatever the verdicts
run_step signoff_rtsa signoff run signoff/rtsa.toml -j "$jobs" &
top_signoff=$!
run_step measure make measure THREADS=4
run_step sims make sims
run_step rev_b_margin make rev-b-margin
wait "$top_signoff"
for level in band_engine rtsa; do
    tail -n 3 "$logs/signoff_$level.log"
done

# Summary
echo
cat "$logs/results"
grep -h "^SIGNOFF" "$logs"/signoff_*.log
failed=$(grep -c "^fail" "$logs/results")
echo "$(grep -c '^pass' "$logs/results") passed, $failed failed"
[ "$failed" -eq 0 ]
