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
# the models are written without the driving cells. The flat port slacks are then taken with them.
grep -v '^set_driving_cell' "$views/mug_func.sdc" > "$work/func_model.sdc"
grep '^set_driving_cell' "$views/mug_func.sdc" > "$work/func_drivers.sdc"
session liberty_SS views_liberty CORNERS=slow WORK=$work SDC=$work/func_model.sdc DRIVERS=$work/func_drivers.sdc
session liberty_FF views_liberty CORNERS=fast WORK=$work SDC=$work/func_model.sdc DRIVERS=$work/func_drivers.sdc
finish

# budgets no looser than the project's
python3 scripts/views_budgets.py "$views/mug_func.sdc" "$work" "$work/budgets.txt"

# raw models in the wrapper
# The instance is read without derates, the way the SoC must read the delivered models.
awk -f scripts/wrapper.awk "$views/mug.v" > "$work/wrapper.v"
awk -f scripts/budgets.awk "$views/mug_func.sdc" > "$work/budgets.sdc"
platform=${PLATFORM_DIR:?}
for corner in SS FF; do
    mkdir -p "$work/model_$corner"
    if ! env VIEWS="$views" CORNER=$corner OUT="$work/model_$corner" WRAPPER="$work/wrapper.v" BUDGETS="$work/budgets.sdc" \
        LIBERTY="$work/mug_${corner}_raw.lib" \
        DRIVER_LIB="$(ls "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2*.lib* | sort | head -n 1)" \
        sta -no_init -no_splash -exit scripts/readback_wrapper.tcl > "$work/model_$corner.log" 2>&1; then
        echo "views: the raw $corner model did not read back, see $work/model_$corner.log" >&2
        exit 1
    fi
done

# shifted models
for corner in SS FF; do
    python3 scripts/views_shift.py $corner "$work/mug_${corner}_raw.lib" "$work/flat_$corner.slacks" \
        "$work/model_$corner/wrapper_sta_$corner.slacks" "$views/mug_${corner}_max.lib" "$views/mug_${corner}_min.lib" \
        "$work/shift_$corner.txt"
done

# notes
arrival() {
    awk -v clock="$2" -v side="$3" '$1 == clock && $2 == side { print $3 }' "$work/func_$1.offsets"
}
reference() {
    awk -v clock="$2" '$1 == clock && $2 == "max" { print $4 }' "$work/func_$1.offsets"
}
estimates=$(grep -c '/\* estimate:' "$views/mug_SS_max.lib" || true)
if [ "$estimates" -eq 0 ]; then
    estimate_text="The SRAM views are typical only, but every macro pin is registered inside the block, so no arc
starts or ends at a macro and no model rests on those views. The library comment of each model says so,
and a port whose arcs did would carry an \"estimate\" comment."
else
    estimate_text="The SRAM views are typical only, so the $estimates ports whose paths start or end at a macro carry an
\"estimate\" comment in every model, and the library comment says so."
fi
tightened() {
    awk 'FNR > 1 { count++; if ($3 > largest) largest = $3 }
        END { printf "%d budgets by up to %.2f ps", count, largest }' "$work/budgets.txt"
}
rule="========  ======  ==========================================================================================  ========"
shift_rule="======  ==============  ==============  ==============  =============="
shifts() {
    awk 'FNR > 1 && $6 > 0 {
            key = $2 " " $3
            if (!(key in low) || $6 < low[key]) low[key] = $6
            if ($6 > high[key]) high[key] = $6
        }
        END {
            split("input max,input min,output max,output min", keys, ",")
            for (index_ = 1; index_ <= 4; index_++) {
                key = keys[index_]
                printf "  %-14s", (key in low) ? sprintf("%.1f to %.1f", low[key], high[key]) : "none"
            }
        }' "$work/shift_$1.txt" | sed 's/ *$//'
}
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
mug_SS_max.lib      timing model at SS (0.63 V, 100 C), functional mode, late arcs for setup
mug_SS_min.lib      timing model at SS, functional mode, early arcs for hold
mug_FF_max.lib      timing model at FF, functional mode, late arcs for setup
mug_FF_min.lib      timing model at FF, functional mode, early arcs for hold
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

A -max value therefore holds for setup at SS and a -min value for hold at FF, which are the checks that
bind at the ports. The timer credits a port path with the part of the reference register's clock path that
the two share, a credit that a budget from the clock pin cannot carry, so mug_func.sdc is then tightened
port by port: each budget that reads a better slack at its corner than the project's constraints do is
moved by the difference. work/budgets.txt lists the ports moved, $(tightened).

For setup at FF the input budgets are pessimistic and the output budgets optimistic by the difference of the
two corners' arrivals (about 100 ps on core_clk), and the reverse holds for hold at SS. Clocks are propagated. The scan enable is held by case analysis as in sign-off: low in the functional mode, high in the shift
mode.

Timing models
-------------

write_timing_model made a raw model at each corner in a session of its own, from the final database with
mug.spef, the functional constraints without their driving cells and propagated clocks. Every arc counts from
the block's clock pin, so the clock insertion that the SoC must balance is inside the arcs, and the clock-tree
path arcs of core_clk and fab_clk give it on its own. The port delays of mug_func.sdc apply to the model's pins
unchanged, since both count from the clock pins.

write_timing_model sets the constraints' derates aside and gives every output one clock-to-output arc, timed
on the latest path. The raw model therefore reads the ports better than the flat block. The same session timed
every port of the flat block under mug_func.sdc with its driving cells and loads and with sign-off's derates
(5% on every cell and net, 10% on the SRAM arcs). The raw model was then read into a one-instance wrapper under
the same budgets, without derates, and every port that it read better than the flat block was moved by the
difference:

- setup constraint tables of inputs later, and hold constraint tables of inputs larger, in both libraries
- clock-to-output tables of outputs later in the _max library, for output setup
- clock-to-output tables of outputs earlier in the _min library, for output hold

The clock-tree path arcs and the transition tables are left as written. The shifts in ps, smallest to largest
over the ports moved, are listed per port in work/shift_SS.txt and work/shift_FF.txt. The input setup column
includes core_rst_n and fab_rst_n, whose bound is the 1000 ps set_max_delay from the port:

$shift_rule
corner  input setup     input hold      output setup    output hold
$shift_rule
SS    $(shifts SS)
FF    $(shifts FF)
$shift_rule

The shifts are constant over each table, so they hold exactly at the operating point at which they were
measured: a BUFx4_ASAP7_75t_L driver with an ideal input edge on every input, a 10 fF load on every output, the
port delays of mug_func.sdc and the block's own clock tree. At another driver or load, the arcs keep the
nominal slope of the raw model, and the derates on that difference are not carried.

The models carry the derates, so the SoC must set no derate on the instance. At each corner the SoC must read
both libraries, the late one for setup and the early one for hold, for example in OpenSTA or OpenROAD::

    read_liberty -corner ss -max mug_SS_max.lib
    read_liberty -corner ss -min mug_SS_min.lib

A tool that reads only mug_SS_max.lib times output hold on the latest clock-to-output path, which is optimistic.
$estimate_text

Read-back
---------

scripts/readback.sh reads every view in a session of its own, outside the project: the LEF and the Liberty in
openroad, the Liberty in sta, each with a one-instance wrapper under the port budgets of mug_func.sdc and both
libraries of a corner; the SPEF with mug.v in sta, where every net with a load must be annotated; mug_pg.v in
sta; and the GDS in KLayout. It fails on any missing pin, unannotated net, missing cell or tool error. It also
times setup and hold of every port at SS and FF in both readers, and fails when a model reads a port more than
1 ps better than the flat block (work/flat_SS.slacks and work/flat_FF.slacks), or has no path where the flat
block has one. ports.txt gives the worst slack for each interface beside the flat block and beside sign-off's
sta.tsv. sta.tsv keeps only the worst path at each endpoint and resolves the budgets at its own corner, so it
is compared for setup at SS and hold at FF only, and an input's own path may lie behind a register path there.

To see the read-back fail, remove one pin from a copy of the views, or put the raw models in place of the
delivered ones, and point it there::

    cp -r build/views /tmp/views_bad
    awk '/^  PIN fb_valid$/ { skip = 1 } !skip { print } /^  END fb_valid$/ { skip = 0 }' build/views/mug.lef > /tmp/views_bad/mug.lef
    VIEWS=/tmp/views_bad OUT=/tmp/readback_bad bash scripts/readback.sh

    cp -r build/views /tmp/views_raw
    for corner in SS FF; do
        for side in max min; do
            cp build/views/work/mug_\${corner}_raw.lib /tmp/views_raw/mug_\${corner}_\$side.lib
        done
    done
    VIEWS=/tmp/views_raw OUT=/tmp/readback_raw bash scripts/readback.sh
EOF
} > "$views/README.rst"

# report
bash scripts/views_report.sh
