#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Runs every CI step and counts the results
# ----------------------------------------------------------------------
# Three groups run side by side on 15 cores: the top's function sign-off
# on 8, the lane's function sign-off and the short tests on 3, and the
# flow through placement on 4, with the lane routed for the spare check.
# The short tests end with the benches of the metal-only ECO's patched
# copy at both levels. Routing of the top and the own checks of routed
# results belong to make signoff.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/ci/results
mkdir -p build/ci
: > "$results"
started=$SECONDS

step() {
    local name=$1
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    local line
    if "$@" >"$log" 2>&1; then
        line=$(printf 'PASS  %-24s %5d s' "$name" $((SECONDS - start)))
    else
        line=$(printf 'FAIL  %-24s %5d s  (log %s)' "$name" $((SECONDS - start)) "$log")
    fi
    echo "$line" | tee -a "$results"
}

# Top function sign-off, with coverage and mutants
top_function() {
    step signoff_top_function signoff run signoff/bwdet_top.toml \
        --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top
}

# Lane function sign-off and the short tests
short_tests() {
    step model_tests          python3 -m pytest -q model
    step signoff_lane_function signoff run signoff/bwdet_lane.toml \
        --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_lane
    step four_state_startup   make xcheck
    step top_drops            make THREADS=3 top-drops
    step top_drops_bad        make THREADS=3 top-drops-bad
    step crossings_bad        make THREADS=3 crossings-bad
    step flat_timing_bad      make THREADS=3 flat-timing-bad
    step scan_shift_bad       make THREADS=3 scan-shift-bad
    step link_ratio_bad       make THREADS=3 link-ratio-bad
    step eco_source           make THREADS=3 eco-source
    step eco_lane_bench       signoff run signoff/bwdet_lane_eco.toml \
        --only design,bench -j 3 --out build/ci/signoff_lane_eco
    step eco_top_bench        signoff run signoff/bwdet_top_eco.toml \
        --only design,bench -j 3 --out build/ci/signoff_top_eco
}

# Flow through placement of the lane and the top, and its checks. The
# top is synthesized against the placed lane's views.
placement() {
    local views=LANE_BLOCK_VIEWS=build/bwdet_lane/views
    step lane_place           make THREADS=4 lane-place
    step lane_equivalence     make THREADS=4 lane-equivalence
    step lane_floorplan_check make THREADS=4 lane-floorplan-check
    step floorplan_check_bad  make THREADS=4 floorplan-check-bad
    step clock_targets_bad    make THREADS=4 clock-targets-bad
    step signoff_lane_early   make THREADS=4 lane-early
    step lane_route           make THREADS=4 lane-route
    step lane_spare_check     make THREADS=4 lane-spare-check
    step spare_check_bad      make THREADS=4 spare-check-bad
    step spare_recipes_bad    make THREADS=4 spare-recipes-bad
    step lane_views           make THREADS=4 lane-views
    step top_place            make THREADS=4 "$views" top-place
    step top_floorplan_check  make THREADS=4 "$views" top-floorplan-check
    step signoff_top_early    make THREADS=4 "$views" top-early
}

top_function &
short_tests &
placement &
wait

# A group that stops early leaves steps without a line, which fails too.
expected=27
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "${passed} passed, ${failed} failed of ${expected} in $((SECONDS - started)) s"
if [ "$failed" -ne 0 ] || [ "$passed" -ne "$expected" ]; then
    echo "failed steps:"
    grep '^FAIL' "$results"
    for log in $(grep '^FAIL' "$results" | sed 's/.*(log \(.*\))/\1/'); do
        echo "--- last lines of $log"
        tail -n 25 "$log" | sed 's/^/      /'
    done
    exit 1
fi
