#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

run=${RUN:?name the run that built the database, for example RUN=r11}
threads=${THREADS:-4}
flow=${BUILD_DIR:?}
views=${VIEWS:-build/views}
work=$views/work
export RUN=$run

for file in final.odb final.v final_pg.v final.gds eco.spef; do
    [ -s "$flow/$file" ] || { echo "views: $flow/$file is missing" >&2; exit 1; }
done
rm -rf "$views"
mkdir -p "$work"

# openroad sessions, at most one for each thread
names=()
pids=()
session() {
    local name=$1 script=$2
    shift 2
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        sleep 2
    done
    env "$@" openroad -no_init -no_splash -exit -threads 1 "scripts/$script.tcl" > "$work/$name.log" 2>&1 &
    names+=("$name")
    pids+=($!)
}
finish() {
    local failed=0
    for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
            echo "views: ${names[$index]} failed, see $work/${names[$index]}.log" >&2
            tail -n 5 "$work/${names[$index]}.log" >&2
            failed=1
        fi
        grep -E "^[a-z][a-z ]*: " "$work/${names[$index]}.log" || true
    done
    names=()
    pids=()
    [ "$failed" -eq 0 ] || exit 1
}

# layout, netlists and parasitics as the flow wrote them
cp "$flow/final.gds" "$views/mug.gds"
cp "$flow/final.v" "$views/mug.v"
cp "$flow/final_pg.v" "$views/mug_pg.v"
cp "$flow/eco.spef" "$views/mug.spef"

# constraints evaluated in sign-off mode, abstract
for mode in func shift; do
    session "sdc_${mode}_SS" views_sdc SIGNOFF_MODE=$mode CORNERS=slow OUT=$work
    session "sdc_${mode}_FF" views_sdc SIGNOFF_MODE=$mode CORNERS=fast OUT=$work
done
session lef views_lef OUT=$work
finish

# The supply pins are the M9 straps, so M9 keeps only the pins and the SoC can reach them on M9.
awk '
    /^  OBS/ { obstruction = 1 }
    obstruction && /^ *LAYER / { skip = ($2 == "M9") }
    /^  END$/ { obstruction = 0; skip = 0 }
    !skip { print }
' "$work/mug_blocked.lef" > "$views/mug.lef"

# resolved constraints
# An input delay that counts from a reference register becomes one from the clock pin: the late arrival at SS is added
# to -max and the early arrival at FF to -min. An output delay loses the same arrival.
for mode in func shift; do
    strip='s/ -reference_pin \[get_pins \{[^}]*\}\]//'
    if ! diff <(sed -E "$strip" "$work/${mode}_SS.sdc") <(sed -E "$strip" "$work/${mode}_FF.sdc") > "$work/${mode}_corners.diff"; then
        echo "views: $mode constraints differ between SS and FF beyond the reference pins, see $work/${mode}_corners.diff" >&2
        exit 1
    fi
    {
        echo "# mug, $mode mode, resolved from constraints/$mode.sdc on the final database of run $run (ps, fF)"
        echo "# Port delays count from the clock pins. -max values hold the SS arrival at the reference register, -min values the FF one."
        awk -v mode="$mode" '
            FNR == 1 { file++ }
            file == 1 && $2 == "max" { late[$1] = $3; next }
            file == 2 && $2 == "min" { early[$1] = $3; next }
            file <= 2 { next }
            /^set_(input|output)_delay/ && /-reference_pin/ {
                match($0, /get_clocks \{[^}]*\}/)
                clock = substr($0, RSTART + 12, RLENGTH - 13)
                side = / -max / ? "max" : / -min / ? "min" : ""
                offset = side == "max" ? late[clock] : side == "min" ? early[clock] : ""
                if (offset == "") {
                    print "views: no " side " arrival of " clock " for: " $0 > "/dev/stderr"
                    failed = 1
                    exit 1
                }
                sub(/ -reference_pin \[get_pins \{[^}]*\}\]/, "")
                $2 = sprintf("%.4f", $2 + (/^set_input/ ? offset : -offset))
            }
            { print }
            END { exit failed }
        ' "$work/${mode}_SS.offsets" "$work/${mode}_FF.offsets" "$work/${mode}_SS.sdc"
    } > "$views/mug_$mode.sdc"
    if grep -qE 'reference_pin|source|env\(|core_port' "$views/mug_$mode.sdc"; then
        echo "views: mug_$mode.sdc still holds a reference pin, a source, an environment branch or a flow clock" >&2
        exit 1
    fi
done

# timing models
# write_timing_model adds a port's driving cell into every arc that starts there, the clock port's into every arc, so
# the models are written without the driving cells.
grep -v '^set_driving_cell' "$views/mug_func.sdc" > "$work/func_model.sdc"
session liberty_SS views_liberty CORNERS=slow VIEWS=$views SDC=$work/func_model.sdc
session liberty_FF views_liberty CORNERS=fast VIEWS=$views SDC=$work/func_model.sdc
finish

# notes
arrival() {
    awk -v clock="$2" -v side="$3" '$1 == clock && $2 == side { print $3 }' "$work/func_$1.offsets"
}
reference() {
    awk -v clock="$2" '$1 == clock && $2 == "max" { print $4 }' "$work/func_$1.offsets"
}
estimates=$(grep -c '/\* estimate:' "$views/mug_SS.lib" || true)
if [ "$estimates" -eq 0 ]; then
    estimate_text="The SRAM views are typical only, but every macro pin is registered inside the block, so no arc
starts or ends at a macro and neither model rests on those views. The library comment of each model says so,
and a port whose arcs did would carry an \"estimate\" comment."
else
    estimate_text="The SRAM views are typical only, so the $estimates ports whose paths start or end at a macro carry an
\"estimate\" comment in both models, and the library comment says so."
fi
rule="========  ======  ==========================================================================================  ========"
{
    cat << EOF
mug hand-off views, run $run
$(printf '=%.0s' $(seq 1 $((24 + ${#run}))))

These are the views of \`\`mug\`\`, the multi-user group evaluator, built by \`\`make views\`\` from the final
database of run $run, and read back by scripts/readback.sh. Times are in ps and capacitance in fF.

==================  =============================================================================
file                contents
==================  =============================================================================
mug.gds             routed layout with the standard cells merged in
mug.lef             abstract: signal pins, the M9 supply pins, obstructions
mug_SS.lib          timing model at SS (0.63 V, 100 C), functional mode
mug_FF.lib          timing model at FF, functional mode
mug.v               gate-level netlist with scan stitched, without supplies, fill and taps
mug_pg.v            gate-level netlist with supply pins and every cell
mug.spef            extracted parasitics of the routed block
mug_func.sdc        constraints of the functional mode
mug_shift.sdc       constraints of the scan shift mode
mug_report.rst      both latencies and the register fanout
==================  =============================================================================

Layout and abstract
-------------------

The GDS holds the six SRAM macros as placed instances of empty cells named fakeram_256x64 and
fakeram_256x128, because the kit has no layout of them. The SoC must merge the SRAM layouts by cell name.
The LEF blocks M1 to M8 over the whole outline, so that no SoC wire crosses the block below M9. M9 carries
only the VDD and VSS straps, which are the supply pins, and is left open between them.

Parasitics
----------

ASAP7 has one RC set, so mug.spef stands for every corner. It is the extraction that the flow's ECO stage
made of its own result, the routed database after its repairs, with the same rules as sign-off's; fill adds no
signal net after it.

Constraints
-----------

The project's constraints count every port budget from the mean clock arrival at the block's registers, which
they name through a reference register. The SDC files here count them from the clock pins instead. The late
arrival at the reference register at SS is added to every -max input delay and taken from every -max output
delay, and the early arrival at FF likewise to and from every -min delay:

$rule
$(printf '%-8s  %-6s  %-90s  %s' clock corner "reference register" arrival)
$rule
$(for clock in core_clk fab_clk; do
    printf '%-8s  %-6s  %-90s  %s\n' $clock "SS" "$(reference SS $clock)" "$(arrival SS $clock max)"
    printf '%-8s  %-6s  %-90s  %s\n' $clock "FF" "$(reference FF $clock)" "$(arrival FF $clock min)"
done)
$rule

A -max value therefore holds exactly for setup at SS and a -min value for hold at FF, which are the
checks that bind at the ports. For setup at FF the input budgets are pessimistic and the output budgets
optimistic by the difference of the two corners' arrivals (about 100 ps on core_clk), and the reverse holds
for hold at SS. Clocks are propagated. The scan enable is held by case analysis as in sign-off: low in the functional mode, high in the shift
mode.

Timing models
-------------

write_timing_model made each model in a session of its own, from the final database with mug.spef, the
functional constraints without their driving cells and propagated clocks. Every arc counts from the block's
clock pin, so the clock insertion that the SoC must balance is inside the arcs, and the clock-tree path arcs
of core_clk and fab_clk give it on its own. The port delays of mug_func.sdc apply to the model's pins unchanged,
since both count from the clock pins.

The arcs are nominal: write_timing_model sets the constraints' derates aside, so the models carry neither the
5% on-chip variation nor the 10% on the SRAM arcs, and the SoC's own derates apply to the instance. Its
clock-to-output arcs take the latest path for hold as well. $estimate_text

Read-back
---------

scripts/readback.sh reads every view in a session of its own, outside the project: the LEF and the Liberty in
openroad, the Liberty in sta, each with a one-instance wrapper under the port budgets of mug_func.sdc; the
SPEF with mug.v in sta, where every net with a load must be annotated; mug_pg.v in sta; and the GDS in KLayout. It
fails on any missing pin, unannotated net, missing cell or tool error. To see it fail, remove one pin from a
copy of the views and point it there::

    cp -r build/views /tmp/views_bad
    awk '/^  PIN fb_valid$/ { skip = 1 } !skip { print } /^  END fb_valid$/ { skip = 0 }' build/views/mug.lef > /tmp/views_bad/mug.lef
    VIEWS=/tmp/views_bad OUT=/tmp/readback_bad bash scripts/readback.sh
EOF
} > "$views/README.rst"

# report
bash scripts/views_report.sh
