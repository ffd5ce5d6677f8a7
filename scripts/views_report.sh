#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

run=${RUN:?name the run that built the database, for example RUN=r11}
flow=${BUILD_DIR:?}
views=${VIEWS:-build/views}
work=$views/work
report=$views/mug_report.rst
mkdir -p "$work"

# latencies, RTL and final netlist
bash scripts/latency.sh > "$work/latency_rtl.log" 2>&1 || { tail -n 20 "$work/latency_rtl.log" >&2; exit 1; }
grep -E "^LATENCY" "$work/latency_rtl.log"
NETLIST=$flow/final.v OUT=$work/latency_netlist bash scripts/latency.sh > "$work/latency_netlist.log" 2>&1 \
    || { tail -n 20 "$work/latency_netlist.log" >&2; exit 1; }
grep -E "^LATENCY" "$work/latency_netlist.log"

# register fanout
ODB=$flow/final.odb openroad -no_init -no_splash -exit -threads 1 scripts/fanout.tcl > "$work/fanout.log" 2>&1 \
    || { tail -n 20 "$work/fanout.log" >&2; exit 1; }
grep -E "^fanout: " "$work/fanout.log"

latency() {
    awk -v name="$2" '$1 == "LATENCY" && $2 == name { print ($4 == $6 ? $4 : $4 " to " $6) }' "$1"
}
recon_rtl=$(latency "$work/latency_rtl.log" recon)
inversion_rtl=$(latency "$work/latency_rtl.log" inversion)
recon_netlist=$(latency "$work/latency_netlist.log" recon)
inversion_netlist=$(latency "$work/latency_netlist.log" inversion)
registers=$(awk '/^fanout: [0-9]+ registers in/ { print $2 }' "$work/fanout.log")
worst=$(awk '/^fanout: pass, worst/ { print $4 }' "$work/fanout.log")
over=$(awk '/^fanout: [0-9]+ registers over/ { print $2 }' "$work/fanout.log")
for figure in "$recon_rtl" "$inversion_rtl" "$recon_netlist" "$inversion_netlist" "$registers" "$worst"; do
    [ -n "$figure" ] || { echo "report: a figure is missing, see $work" >&2; exit 1; }
done

title="mug hand-off report, run $run"
latency_rule="==============  =====  ====================  ===================="
fanout_rule="=====  ========================================================================================="
{
    echo "$title"
    echo "${title//?/=}"
    echo
    echo "Every figure below was measured on run $run by \`\`make views\`\`, on its final database and netlist."
    echo
    echo "Latency"
    echo "-------"
    echo
    echo "Both latencies are counted in core_clk cycles at the macro pins: from an angle buffer read to the vector"
    echo "buffer write of the same line (reconstruction), and from a Gram buffer read to the SNR of the same tone"
    echo "(inversion). The latency bench (tests/latency) measured them on the RTL and on the final gate-level netlist,"
    echo "which has scan stitched and is simulated with scan_en low. A fixed latency reads as one number."
    echo
    echo "$latency_rule"
    printf '%-14s  %-5s  %-20s  %s\n' pipeline limit "RTL, run $run" "netlist, run $run"
    echo "$latency_rule"
    printf '%-14s  %-5s  %-20s  %s\n' reconstruction 24 "$recon_rtl" "$recon_netlist"
    printf '%-14s  %-5s  %-20s  %s\n' inversion 60 "$inversion_rtl" "$inversion_netlist"
    echo "$latency_rule"
    echo
    echo "Register fanout"
    echo "---------------"
    echo
    echo "Loads are counted on the final database of run $run at every cell input that a register of the rotation,"
    echo "Gram and inversion pipelines (u_recon, u_gram and u_inv) reaches through buffers and inverters, scan inputs"
    echo "included. Of the $registers registers, the worst drives $worst loads against the limit of 24, and ${over:-0} are"
    echo "over the limit. The worst ten are:"
    echo
    echo "$fanout_rule"
    printf '%-5s  %s\n' loads "register, run $run"
    echo "$fanout_rule"
    awk '/^ +[0-9]+  / { printf "%-5s  %s\n", $1, $2 }' "$work/fanout.log" | sed 's/\\//g'
    echo "$fanout_rule"
} > "$report"
echo "report: $report"
