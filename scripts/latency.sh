#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/latency}
mkdir -p "$out"

# design: the RTL, or with NETLIST=build/flow/final.v the final gate-level netlist
if [ -z "${NETLIST:-}" ]; then
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
    sources=(rtl/models/ICGx1_ASAP7_75t_R.sv $rtl)
    defines=()
else
    [ -s "$NETLIST" ] || { echo "LATENCY FAIL no netlist $NETLIST"; exit 1; }
    platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

    # cell models
    # Yosys writes a model of every cell from the typical Liberty. It cannot read the clock gates' state tables, so
    # each gate gets the project's model of the gate under its own name.
    libraries=()
    for vt in LVT RVT SLVT; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2> /dev/null | sort | head -n 1)
            [ -n "$library" ] || { echo "LATENCY FAIL no $group $vt Liberty"; exit 1; }
            libraries+=("$library")
        done
    done
    yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" \
        > /dev/null 2>&1 || { echo "LATENCY FAIL yosys could not write cell models ($out/cells.log)"; exit 1; }
    : > "$out/gates.v"
    for gate in $(grep -oE '^ ICG[A-Za-z0-9_]+' "$NETLIST" | sort -u); do
        sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" rtl/models/ICGx1_ASAP7_75t_R.sv >> "$out/gates.v"
    done
    sources=("$out/cells.v" "$out/gates.v" "$NETLIST")
    defines=(+define+MUG_NETLIST -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN)
fi

# the inversion's busy output is left open in mug
verilator --binary --timing -j "${THREADS:-4}" --top-module mug_latency_tb -Mdir "$out" -o mug_latency_tb \
    --timescale 1ns/1ps -Wno-PINMISSING "${defines[@]}" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv "${sources[@]}" \
    tests/latency/mug_latency_tb.sv > "$out/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    tail -n 20 "$out/build.log"
    echo "LATENCY FAIL build (exit $status)"
    exit "$status"
fi

"$out/mug_latency_tb" "$@" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ] && ! tail -n 5 "$out/run.log" | grep -q "^LATENCY PASS"; then
    echo "LATENCY FAIL no pass line"
    status=1
fi
exit "$status"
