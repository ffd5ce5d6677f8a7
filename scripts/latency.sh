#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/latency
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# the inversion's busy output is left open in mug
verilator --binary --timing -j 4 --top-module mug_latency_tb -Mdir "$out" -o mug_latency_tb \
    --timescale 1ns/1ps -Wno-PINMISSING -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv rtl/models/ICGx1_ASAP7_75t_R.sv \
    $rtl tests/latency/mug_latency_tb.sv > "$out/build.log" 2>&1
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
