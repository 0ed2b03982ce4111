#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_all.sh
# Rebuilds both levels and signs them off
# ----------------------------------------------------------------------
# Stops at the first failing step unless KEEP_GOING=1, and then fails at
# the end. SIGNOFF_FLAGS passes --release or --record to both runs.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
flags=${SIGNOFF_FLAGS:-}
keep_going=${KEEP_GOING:-0}
logs=build/make_signoff
summary=$logs/summary.txt
mkdir -p "$logs"
: > "$summary"

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain 2>/dev/null)" ]; then
    commit="$commit-dirty"
fi
echo "make signoff at $commit, threads $threads, flags '${flags}'" | tee -a "$summary"

failed=()
started=$SECONDS

finish() {
    local total=$((SECONDS - started))
    if [ ${#failed[@]} -eq 0 ]; then
        echo "make signoff: PASS, every step passed in ${total} s" | tee -a "$summary"
        exit 0
    fi
    echo "make signoff: FAIL in ${total} s, failed steps: ${failed[*]}" | tee -a "$summary"
    exit 1
}

# step NAME COMMAND...: one line a step, with the verdict of a sign-off run
step() {
    local name=$1
    shift
    local log="$logs/${name}.log"
    local start=$SECONDS
    local status=0
    "$@" > "$log" 2>&1 || status=$?
    local verdict
    verdict=$(grep -h '^SIGNOFF ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [[ $name == *_signoff ]] && [[ $verdict != "SIGNOFF PASS"* ]]; then
        status=1
    fi
    local line
    if [ $status -eq 0 ]; then
        line=$(printf 'PASS  %-24s %6d s  %s' "$name" $((SECONDS - start)) "$verdict")
    else
        line=$(printf 'FAIL  %-24s %6d s  %s (log %s)' "$name" $((SECONDS - start)) "$verdict" "$log")
        failed+=("$name")
    fi
    echo "$line" | tee -a "$summary"
    if [ $status -ne 0 ] && [ "$keep_going" != 1 ]; then
        tail -n 20 "$log" | sed 's/^/      /'
        finish
    fi
}

# Layout of both levels
step lane_build        make THREADS="$threads" lane-final lane-gds lane-final-views
step top_build         make THREADS="$threads" top-final top-gds

# Whole sign-off, the lane first, since the top's levels item reads its report
# shellcheck disable=SC2086
step lane_signoff      signoff run signoff/bwdet_lane.toml -j "$threads" --out build/signoff/bwdet_lane $flags
# shellcheck disable=SC2086
step top_signoff       signoff run signoff/bwdet_top.toml -j "$threads" --out build/signoff/bwdet_top $flags

# Own scripts
step lane_floorplan    make THREADS="$threads" lane-floorplan-check
step top_floorplan     make THREADS="$threads" top-floorplan-check
step lane_crossings    make THREADS="$threads" lane-crossings
step top_crossings     make THREADS="$threads" top-crossings
step lane_flat_timing  make THREADS="$threads" lane-flat-timing
step top_flat_timing   make THREADS="$threads" top-flat-timing
step lane_clocks       make THREADS="$threads" lane-clock-targets
step top_clocks        make THREADS="$threads" top-clock-targets
step lane_scan_shift   make THREADS="$threads" lane-scan-shift
step top_scan_shift    make THREADS="$threads" top-scan-shift
step four_state        make xcheck

finish
