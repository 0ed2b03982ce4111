#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Runs every CI step and counts the results
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-28s %5d s  (last lines of %s below)\n' "$name" $((SECONDS - start)) "$log"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# Reference model
step model_tests          python3 -m pytest -q model

# Function sign-off of both levels, with coverage
step signoff_lane_function signoff run signoff/bwdet_lane.toml --only lock,design,bench,coverage,mutants -j 6
step signoff_top_function  signoff run signoff/bwdet_top.toml --only lock,design,bench,coverage,mutants -j 6

# Four-state start-up of the top
step four_state_startup   make xcheck

# Lane flow through global placement, and its checks
step lane_place           make lane-place
step lane_equivalence     make lane-equivalence
step lane_floorplan_check make lane-floorplan-check
step floorplan_check_bad  make floorplan-check-bad
step signoff_lane_early   make lane-early
step signoff_top_early    make top-early

# Both levels to GDS, and the project's own checks on the routed results
step lane_route           make lane-final lane-gds lane-final-views
step top_route            make top-final top-gds
step top_floorplan_check  make top-floorplan-check
step lane_own_checks      make lane-own-checks
step top_own_checks       make top-own-checks
step own_checks_bad       make own-checks-bad

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
