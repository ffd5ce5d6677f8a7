#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the Makefile's pinned thread count
threads=${THREADS:-12}
flow=build/flow
out=build/own
rm -rf "$out"
mkdir -p "$out"
passed=()
failed=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    grep -E "^[a-z][a-z ]*: |FAIL|PASS" "$out/$name.log" | tail -n 30
    if [ "$status" -eq 0 ]; then
        passed+=("$name")
    else
        failed+=("$name")
        echo "FAIL $name (exit $status)"
    fi
}

openroad_script() {
    ODB=$1 openroad -no_init -no_splash -exit -threads "$threads" "scripts/$2.tcl"
}

# the block, from the committed files to GDS
step build make gds THREADS="$threads"
if [ "${failed[*]:-}" = build ]; then
    tail -n 30 "$out/build.log"
    echo "0 passed, 1 failed: build"
    exit 1
fi

# own checks
step latency bash scripts/latency.sh
step floorplan openroad_script $flow/stitch.odb check_floorplan
step utilization openroad_script $flow/scan_replace.odb utilization
step slvt openroad_script $flow/final.odb vt_share
step fanout openroad_script $flow/final.odb fanout
step clock env CORNERS="slow fast" SPEF=$flow/eco.spef ODB=$flow/final.odb \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/clock_report.tcl
step scan_shift env ODB=$flow/final.odb OUT=$out/scan_shift THREADS="$threads" bash scripts/scan_shift.sh
step reset_x env NETLIST=$flow/final.v OUT=$out/reset_x bash scripts/reset_x.sh

# sign-off
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run, after a change that moves the figures.
step signoff signoff run signoff/mug.toml -j "$threads" ${SIGNOFF_ARGS:-}
grep -E "^(PASS|FAIL|OPEN|N/A|figures|SIGNOFF)" "$out/signoff.log"

# hand-off views
# They follow sign-off because their read-back compares the timing models' port slacks with sign-off's port paths,
# which the sign-off run has just written to build/signoff/mug.
step views make views THREADS="$threads"

echo "${#passed[@]} passed: ${passed[*]:-none}"
echo "${#failed[@]} failed: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
