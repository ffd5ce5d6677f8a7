#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${ODB:-}
out=$(realpath -m "${OUT:-build/power}")
threads=${THREADS:-3}
spef=${SPEF:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

fail() {
    echo "power: FAIL, $*"
    exit 1
}

elapsed() {
    echo "$(($(date +%s) - $1)) s"
}

for tool in openroad yosys verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "$odb" ] || fail "no database given (ODB=build/flow/cts.odb, for example)"
[ -f "$odb" ] || fail "no database $odb"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics $spef"
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty in $platform"
for file in tests/power/mug_power_tb.sv rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x64.sv \
    rtl/models/fakeram_256x128.sv constraints/func.sdc signoff/mug.limits.toml design.json; do
    [ -f "$file" ] || fail "no $file"
done

# bench files and workload arguments from the design description
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json) \
    || fail "no bench files in design.json"
workload=$(python3 -c '
import json, sys
runs = [run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+test=workload" in run.split()]
print(runs[0] if len(runs) == 1 else "")' design.json)
[ -n "$workload" ] || fail "no single workload run in design.json"
for file in $bench_files; do
    [ -f "$file" ] || fail "no bench file $file"
done
rm -f "$out"/{mug.v,cells.v,gates.v,workload.saif,activity.saif,power.rpt,instances.tsv,annotation.rpt}

# netlist
start=$(date +%s)
ODB=$(realpath "$odb") OUT="$out" timeout 900 openroad -no_init -no_splash -exit -threads "$threads" \
    scripts/power_netlist.tcl > "$out/netlist.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "netlist from $odb (exit $status, $out/netlist.log)"
[ -s "$out/mug.v" ] || fail "openroad wrote no netlist"
grep -qE "^module mug *\(" "$out/mug.v" || fail "the netlist has no module mug"
echo "power: netlist of $odb in $(elapsed "$start")"

# cell models
# Yosys writes a model of every cell from the typical Liberty. It cannot read the clock gates' state tables, so each
# gate master gets the project's model of the gate under its own name.
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2> /dev/null | sort | head -n 1)
        [ -n "$library" ] || fail "no $group $vt Liberty at TT"
        libraries+=("$library")
    done
done
timeout 600 yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" \
    > /dev/null 2>&1 || fail "yosys could not write cell models ($out/cells.log)"
: > "$out/gates.v"
for gate in $(grep -oE '^ ICG[A-Za-z0-9_]+' "$out/mug.v" | sort -u); do
    sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" rtl/models/ICGx1_ASAP7_75t_R.sv >> "$out/gates.v"
done
[ -s "$out/gates.v" ] || fail "the netlist has no clock gate"

# bench on the netlist
start=$(date +%s)
timeout 3600 verilator --binary --timing -j "$threads" --top-module mug_power_tb -Mdir "$out/obj" -o mug_power_tb \
    --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    "$out/cells.v" "$out/gates.v" rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv \
    "$out/mug.v" $bench_files tests/power/mug_power_tb.sv > "$out/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] || { tail -n 20 "$out/build.log"; fail "verilator build (exit $status, $out/build.log)"; }
echo "power: bench build in $(elapsed "$start")"

# workload at the SDC's core_clk period
start=$(date +%s)
# shellcheck disable=SC2086
timeout 3600 "$out/obj/mug_power_tb" $workload +period_ns=1 +saif="$out/workload.saif" > "$out/run.log" 2>&1
status=$?
grep -E "^(bench|FIGURE)" "$out/run.log"
[ "$status" -eq 0 ] || fail "simulation (exit $status, $out/run.log)"
grep -qx "BENCH PASS" "$out/run.log" || fail "the workload did not print BENCH PASS ($out/run.log)"
[ -s "$out/workload.saif" ] || fail "the simulation wrote no activity file"
grep -q "(INSTANCE dut" "$out/workload.saif" || fail "the activity file has no dut scope"
echo "power: workload simulation in $(elapsed "$start")"

# power at TT
start=$(date +%s)
ODB=$(realpath "$odb") OUT="$out" SPEF=${spef:+$(realpath "$spef")} SAIF="$out/workload.saif" MUG_ROOT=$PWD \
    PLATFORM_DIR="$platform" timeout 3600 openroad -no_init -no_splash -exit -threads "$threads" scripts/power.tcl \
    > "$out/power.log" 2>&1
status=$?
grep -E "^power: " "$out/power.log"
[ "$status" -eq 0 ] || { grep -E "^(\[ERROR|Error)" "$out/power.log" | head -n 5; fail "power analysis (exit $status, $out/power.log)"; }
grep -qE "^power: total .* with " "$out/power.log" || fail "the power analysis printed no total ($out/power.log)"
for file in power.rpt instances.tsv; do
    [ -s "$out/$file" ] || fail "openroad wrote no $file"
done
grep -qE "^Total " "$out/power.rpt" || fail "power.rpt has no total"
echo "power: analysis in $(elapsed "$start")"
