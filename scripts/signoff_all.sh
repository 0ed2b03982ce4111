#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_all.sh
# Rebuilds both levels and signs them off
# ----------------------------------------------------------------------
# Stops at the first failing step unless KEEP_GOING=1, and then fails at
# the end. SIGNOFF_FLAGS passes --release or --record to both runs.
# ECO=1 signs off the metal-only ECO of eco/: the release databases are
# rebuilt, the ECO is built from their spare cells, and the sign-off and
# own scripts run on the ECO's configurations and layouts, followed by
# the spare mapping and the mask comparison with the release.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
flags=${SIGNOFF_FLAGS:-}
keep_going=${KEEP_GOING:-0}
eco=${ECO:-0}
logs=build/make_signoff
# A make that calls this script passes its own ECO on to every make below
# it, so each step names its mode.
eco_flag=(ECO=0)
suffix=""
if [ "$eco" = 1 ]; then
    logs=build/make_signoff_eco
    eco_flag=(ECO=1)
    suffix=_eco
fi
summary=$logs/summary.txt
mkdir -p "$logs"
: > "$summary"

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain 2>/dev/null)" ]; then
    commit="$commit-dirty"
fi
echo "make signoff at $commit, threads $threads, flags '${flags}', ECO '${eco}'" | tee -a "$summary"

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

# Layout of both levels, and with ECO=1 the ECO on them
step lane_build        make THREADS="$threads" ECO=0 lane-final lane-gds lane-final-views
step top_build         make THREADS="$threads" ECO=0 top-final top-gds
if [ "$eco" = 1 ]; then
    step eco_lane_build    make THREADS="$threads" ECO=1 lane-final lane-gds lane-final-views
    step eco_top_build     make THREADS="$threads" ECO=1 top-final top-gds
fi

# Whole sign-off, the lane first, since the top's levels item reads its report
# shellcheck disable=SC2086
step lane_signoff      signoff run signoff/bwdet_lane$suffix.toml -j "$threads" \
                           --out build/signoff/bwdet_lane$suffix $flags
# shellcheck disable=SC2086
step top_signoff       signoff run signoff/bwdet_top$suffix.toml -j "$threads" \
                           --out build/signoff/bwdet_top$suffix $flags

# Survivor proofs of the top's mutants
# The mutants check builds two proof models of the top at about 19 GB each,
# side by side whenever it has two threads, and in the whole run the
# kernel stopped one of them for want of memory, so no survivor was
# tried. A function run of its own on one thread builds them one after
# the other. It runs beside the own scripts, which need little memory,
# and passes only if every survivor was tried.
survivor_run() {
    signoff run "signoff/bwdet_top$suffix.toml" --only lock,design,bench,coverage,mutants -j 1 \
        --out "build/signoff/bwdet_top${suffix}_survivors" || return $?
    ! grep -q 'survivors were not tried' "$logs/top_survivors.log"
}
step top_survivors survivor_run &
survivors=$!

# Own scripts
step lane_floorplan    make THREADS="$threads" "${eco_flag[@]}" lane-floorplan-check
step top_floorplan     make THREADS="$threads" "${eco_flag[@]}" top-floorplan-check
step lane_crossings    make THREADS="$threads" "${eco_flag[@]}" lane-crossings
step top_crossings     make THREADS="$threads" "${eco_flag[@]}" top-crossings
step lane_flat_timing  make THREADS="$threads" "${eco_flag[@]}" lane-flat-timing
step top_flat_timing   make THREADS="$threads" "${eco_flag[@]}" top-flat-timing
step lane_clocks       make THREADS="$threads" "${eco_flag[@]}" lane-clock-targets
step top_clocks        make THREADS="$threads" "${eco_flag[@]}" top-clock-targets
step lane_scan_shift   make THREADS="$threads" "${eco_flag[@]}" lane-scan-shift
step top_scan_shift    make THREADS="$threads" "${eco_flag[@]}" top-scan-shift
step four_state        make "${eco_flag[@]}" xcheck
if [ "$eco" = 1 ]; then
    step lane_spare_map    make THREADS="$threads" ECO=1 PATCH_NETLIST=same lane-spare-check
    step top_spare_map     make THREADS="$threads" ECO=1 PATCH_NETLIST=same top-spare-check
    step lane_masks        make THREADS="$threads" ECO=1 lane-mask-compare
    step top_masks         make THREADS="$threads" ECO=1 top-mask-compare
    step lane_spares       make THREADS="$threads" ECO=1 lane-spare-report
    step top_spares        make THREADS="$threads" ECO=1 top-spare-report
fi

# The survivor run's line stands in the summary, and its verdict in the
# summary decides
wait "$survivors"
if grep -q '^FAIL  top_survivors' "$summary"; then
    failed+=(top_survivors)
fi
finish
