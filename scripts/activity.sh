#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/activity}
netlist=${NETLIST:-build/flow/1_synth.v}
build_seconds=${BUILD_SECONDS:-1800}
run_seconds=${RUN_SECONDS:-300}

fail() {
    echo "activity: FAIL $*"
    exit 1
}

for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
verilator --help 2> /dev/null | grep -q -- --trace-saif || fail "$(verilator --version) has no --trace-saif"
[ -f "$netlist" ] || fail "missing netlist $netlist"

# sources and run arguments from design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "no RTL file list in design.json"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || fail "no bench file list in design.json"
plusargs=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][0])') \
    || fail "no plusargs in design.json"
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "no clock period in design.json"
[ "$plusargs" = "+test=workload" ] || fail "first bench run is '$plusargs', not the workload"
models=(rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv)
sources=("${models[@]}" $rtl $bench scripts/activity_top.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"
dump=$out/mug.saif

# build
# SAIF needs --trace-underscore, or nets whose names start with an underscore are left out.
start=$(date +%s)
timeout "$build_seconds" verilator --binary --timing --trace-saif --trace-underscore -j 3 \
    --top-module mug_activity_top -Mdir "$out/obj" -o mug_activity --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style "+define+ACTIVITY_DUMP=\"$dump\"" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" "${sources[@]}" > "$out/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    tail -n 20 "$out/build.log"
    fail "build (exit $status, see $out/build.log)"
fi
echo "activity: build $(( $(date +%s) - start )) s"

# workload run, with the arguments of the sign-off run
start=$(date +%s)
timeout "$run_seconds" "$out/obj/mug_activity" $plusargs "+period_ns=$period" > "$out/run.log" 2>&1
status=$?
grep -E "^(bench|BENCH)" "$out/run.log"
[ "$status" -eq 0 ] || fail "workload run (exit $status, see $out/run.log)"
grep -q "^BENCH PASS" "$out/run.log" || fail "no BENCH PASS in $out/run.log"
[ -s "$dump" ] || fail "no dump $dump"
echo "activity: run $(( $(date +%s) - start )) s"

python3 scripts/activity.py --saif "$dump" --netlist "$netlist" --out "$out" || exit 1
