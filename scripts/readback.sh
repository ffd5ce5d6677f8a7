#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

views=$(realpath -m "${VIEWS:-build/views}")
signoff=${SIGNOFF_DIR:-build/signoff/mug}
out=$(realpath -m "${OUT:-build/readback}")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
scripts=$(pwd)/scripts
rm -rf "$out"
mkdir -p "$out"
failed=()

# Each check runs in a session of its own from the views folder, with the kit's files where a tool needs them.
check() {
    local name=$1
    shift
    (cd "$out" && "$@") > "$out/$name.log" 2>&1
    local status=$?
    grep -E "^readback: " "$out/$name.log"
    if [ "$status" -ne 0 ]; then
        failed+=("$name")
        echo "readback: $name FAIL (exit $status, $out/$name.log)"
        grep -m 3 -E "^(Error|\[ERROR)" "$out/$name.log"
    fi
}

for file in mug.gds mug.lef mug_SS_max.lib mug_SS_min.lib mug_FF_max.lib mug_FF_min.lib mug.v mug_pg.v mug.spef mug_func.sdc mug_shift.sdc mug_report.rst README.rst; do
    [ -s "$views/$file" ] || { failed+=("$file"); echo "readback: $file FAIL, missing or empty"; }
done
[ "${#failed[@]}" -eq 0 ] || exit 1

# one-instance wrapper
# The ports come from the netlist, so a pin that the LEF or the Liberty lacks stands out.
awk -f "$scripts/wrapper.awk" "$views/mug.v" > "$out/wrapper.v"

# port budgets of the functional mode
# The models carry sign-off's derates, so none is set on the instance.
awk -f "$scripts/budgets.awk" "$views/mug_func.sdc" > "$out/budgets.sdc"

# LEF and Liberty in openroad, Liberty in sta
for corner in SS FF; do
    for tool in openroad sta; do
        check "wrapper_${tool}_$corner" env VIEWS="$views" CORNER=$corner OUT="$out" WRAPPER="$out/wrapper.v" \
            BUDGETS="$out/budgets.sdc" TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" \
            DRIVER_LIB="$(ls "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2*.lib* | sort | head -n 1)" \
            $tool -no_init -no_splash -exit "$scripts/readback_wrapper.tcl"
    done
done

# netlists and parasitics
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -n 1)")
    done
done
libraries+=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeram_256x128.lib")
check spef env VIEWS="$views" OUT="$out" LIBRARIES="${libraries[*]}" \
    sta -no_init -no_splash -exit "$scripts/readback_spef.tcl"

# layout
check gds env GDS="$views/mug.gds" LEF="$views/mug.lef" "${PYTHON_EXE:-python3}" -c '
import os, re, sys
import klayout.db as db
layout = db.Layout()
layout.read(os.environ["GDS"])
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell("mug")
size = re.search(r"SIZE (\S+) BY (\S+) ;", open(os.environ["LEF"]).read())
box = top.dbbox() if top else None
macros = {}
if top:
    for instance in top.each_inst():
        if instance.cell.name.startswith("fakeram_"):
            macros[instance.cell.name] = macros.get(instance.cell.name, 0) + 1
print(f"readback: gds, top cells {tops}, outline {box}, macro instances {macros}")
wanted = {"fakeram_256x64": 4, "fakeram_256x128": 2}
if tops != ["mug"] or macros != wanted or not size or (box.right, box.top) != (float(size[1]), float(size[2])):
    print("readback: gds FAIL, expected one top cell mug with the LEF outline and 4 + 2 macro instances")
    sys.exit(1)
'

# port slacks against the flat block and sign-off
# The flat slacks come from the views session, under the same budgets with sign-off's derates. A model may read a
# port worse than the flat block but never better by more than 1 ps. sta.tsv keeps only the worst path of each
# endpoint and resolves the budgets at its own corner, so it is compared for setup at SS and hold at FF only.
rm -f "$out/better.txt"
{
    printf "%-10s %-7s %-6s %-6s %9s %9s %9s %9s %9s %9s\n" interface ports corner check openroad sta flat signoff model model
    printf "%-10s %-7s %-6s %-6s %9s %9s %9s %9s %9s %9s\n" "" "" "" "" model model views sta.tsv "-flat" "-signoff"
    for corner in SS FF; do
        flat=$views/work/flat_$corner.slacks
        project=$views/work/func_$corner.reference
        [ -s "$project" ] || { echo "readback: no port slacks under the project's budgets $project" >&2; failed+=("reference_$corner"); continue; }
        tsv=$signoff/timing/func/$corner/sta.tsv
        [ -s "$flat" ] || { echo "readback: no flat port slacks $flat" >&2; failed+=("flat_$corner"); continue; }
        [ -s "$tsv" ] || { echo "readback: no sign-off report $tsv" >&2; failed+=("signoff_$corner"); tsv=/dev/null; }
        awk -v corner=$corner -v signoff_side=$([ $corner = SS ] && echo max || echo min) -v better="$out/better.txt" '
            function interface(name) {
                if (name ~ /^fb_/) return "parser"
                if (name ~ /^(cmd|res)_/) return "scheduler"
                if (name ~ /^vec_/) return "precoder"
                if (name ~ /^s_axil_/) return "axi"
                if (name ~ /^scan_/) return "scan"
                return ""
            }
            function keep(array, key, value) { if (value != "none" && (!(key in array) || value + 0 < array[key])) array[key] = value + 0 }
            function show(array, key) { return (key in array) ? sprintf("%.1f", array[key]) : "-" }
            function difference(array, key, reference) { return (key in array && key in reference) ? sprintf("%+.1f", array[key] - reference[key]) : "-" }
            FILENAME ~ /wrapper_openroad/ { openroad[$1 " " $3] = $4; next }
            FILENAME ~ /wrapper_sta/ { sta[$1 " " $3] = $4; next }
            FILENAME ~ /flat_/ { flat[$1 " " $3] = $4; direction[$1] = $2; next }
            FILENAME ~ /\.reference$/ { if ($3 == signoff_side && $4 != "none") project[$1 " " $3] = $4; next }
            signoff_side == "max" && $1 == "slack" && $2 == "max" && $3 == "setup" && interface($7) != "" && $7 !~ /\// { keep(signoff, interface($7) " input max", $5 * 1000) }
            signoff_side == "max" && $1 == "slack" && $2 == "max" && $3 == "output setup" && interface($6) != "" { keep(signoff, interface($6) " output max", $5 * 1000) }
            signoff_side == "min" && $1 == "slack" && $2 == "min" && $3 == "hold" && interface($7) != "" && $7 !~ /\// { keep(signoff, interface($7) " input min", $5 * 1000) }
            signoff_side == "min" && $1 == "slack" && $2 == "min" && $3 == "output hold" && interface($6) != "" { keep(signoff, interface($6) " output min", $5 * 1000) }
            END {
                for (key in flat) {
                    if (flat[key] == "none") continue
                    split(key, part, " ")
                    port = part[1]
                    side = part[2]
                    check = side == "max" ? "setup" : "hold"
                    for (tool in tools) delete tools[tool]
                    tools["openroad"] = (key in openroad) ? openroad[key] : "none"
                    tools["sta"] = (key in sta) ? sta[key] : "none"
                    for (tool in tools) {
                        if (tools[tool] == "none") {
                            printf "%s %s %s %s: %s has no path, flat %.1f\n", corner, check, direction[port], port, tool, flat[key] >> better
                        } else if (tools[tool] - flat[key] > 1.0) {
                            printf "%s %s %s %s: %s %.1f, flat %.1f, better by %.1f\n", corner, check, direction[port], port, tool, tools[tool], flat[key], tools[tool] - flat[key] >> better
                        } else if ((key in project) && tools[tool] - project[key] > 1.0) {
                            printf "%s %s %s %s: %s %.1f, flat under the project'"'"'s budgets %.1f, better by %.1f\n", corner, check, direction[port], port, tool, tools[tool], project[key], tools[tool] - project[key] >> better
                        }
                    }
                    group = interface(port)
                    if (group == "") continue
                    row = group " " direction[port] " " side
                    keep(model_openroad, row, tools["openroad"])
                    keep(model_sta, row, tools["sta"])
                    keep(reference, row, flat[key])
                }
                for (row in reference) {
                    split(row, part, " ")
                    printf "%-10s %-7s %-6s %-6s %9s %9s %9s %9s %9s %9s\n", part[1], part[2], corner, part[3] == "max" ? "setup" : "hold",
                        show(model_openroad, row), show(model_sta, row), show(reference, row), show(signoff, row),
                        difference(model_openroad, row, reference), difference(model_openroad, row, signoff)
                }
            }
        ' "$out/wrapper_openroad_$corner.slacks" "$out/wrapper_sta_$corner.slacks" "$flat" "$project" FS='\t' "$tsv" | sort -k3,3r -k4,4r -k1,2
    done
} > "$out/ports.txt"
cat "$out/ports.txt"
if [ -s "$out/better.txt" ]; then
    echo "readback: FAIL, the models read $(wc -l < "$out/better.txt") port checks more than 1 ps better than the flat block, see $out/better.txt"
    head -n 5 "$out/better.txt"
    failed+=("ports")
elif [ -s "$views/work/flat_SS.slacks" ] && [ -s "$views/work/flat_FF.slacks" ]; then
    echo "readback: every port reads no better than the flat block within 1 ps, setup and hold at SS and FF, nor better than under the project's budgets for setup at SS and hold at FF"
fi

# The two readers of the Liberty must agree.
for corner in SS FF; do
    if ! cmp -s "$out/wrapper_openroad_$corner.slacks" "$out/wrapper_sta_$corner.slacks"; then
        echo "readback: FAIL, openroad and sta read the $corner model differently"
        failed+=("agree_$corner")
    fi
done

if [ "${#failed[@]}" -ne 0 ]; then
    echo "readback: FAIL ${failed[*]}"
    exit 1
fi
echo "readback: pass, every view read back"
