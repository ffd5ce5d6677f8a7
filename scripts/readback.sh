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

for file in mug.gds mug.lef mug_SS.lib mug_FF.lib mug.v mug_pg.v mug.spef mug_func.sdc mug_shift.sdc mug_report.rst README.rst; do
    [ -s "$views/$file" ] || { failed+=("$file"); echo "readback: $file FAIL, missing or empty"; }
done
[ "${#failed[@]}" -eq 0 ] || exit 1

# one-instance wrapper
# The ports come from the netlist, so a pin that the LEF or the Liberty lacks stands out.
awk '
    /^module mug / { header = 1 }
    header && /^ (input|output|inout) / { sub(/;$/, ""); declarations[++count] = $0; name = $NF; ports[count] = name }
    header && /^ wire / { exit }
    END {
        printf "module mug_wrapper (%s", ports[1]
        for (index_ = 2; index_ <= count; index_++) printf ",\n    %s", ports[index_]
        print ");"
        for (index_ = 1; index_ <= count; index_++) print declarations[index_] ";"
        printf " mug u_mug (.%s(%s)", ports[1], ports[1]
        for (index_ = 2; index_ <= count; index_++) printf ",\n    .%s(%s)", ports[index_], ports[index_]
        print ");"
        print "endmodule"
    }
' "$views/mug.v" > "$out/wrapper.v"

# port budgets of the functional mode, and its derates for the instance's delays
grep -E '^(create_clock|set_clock_uncertainty|set_propagated_clock|set_(input|output)_delay|set_load|set_driving_cell|set_case_analysis .*get_ports)|^set_timing_derate -(early|late) [0-9.]+$' \
    "$views/mug_func.sdc" > "$out/budgets.sdc"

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

# port slacks against sign-off
# Setup at SS and hold at FF, worst for each interface. sta.tsv keeps the worst path of each endpoint.
{
    printf "%-10s %-7s %-6s %10s %10s %10s %10s %10s\n" interface ports check wrapper "wrapper" flat signoff difference
    printf "%-10s %-7s %-6s %10s %10s %10s %10s %10s\n" "" "" "" openroad sta own "sta.tsv" "ps"
    for corner in SS FF; do
        side=$([ $corner = SS ] && echo max || echo min)
        check_name=$([ $corner = SS ] && echo setup || echo hold)
        tsv=$signoff/timing/func/$corner/sta.tsv
        [ -s "$tsv" ] || { echo "readback: no sign-off report $tsv"; failed+=("signoff_$corner"); continue; }
        awk -v side=$side -v check=$check_name -v corner=$corner '
            function interface(name) {
                if (name ~ /^fb_/) return "parser"
                if (name ~ /^(cmd|res)_/) return "scheduler"
                if (name ~ /^vec_/) return "precoder"
                if (name ~ /^s_axil_/) return "axi"
                if (name ~ /^scan_/) return "scan"
                return ""
            }
            function keep(array, key, value) { if (!(key in array) || value < array[key]) array[key] = value }
            FILENAME ~ /wrapper_openroad/ { keep(openroad, $1 " " $2, $4); next }
            FILENAME ~ /wrapper_sta/ { keep(sta, $1 " " $2, $4); next }
            FILENAME ~ /\.ports$/ { if ($3 == side) keep(flat, $1 " " $2, $4); next }
            $1 == "slack" && $2 == side && $3 == check && interface($7) != "" && $7 !~ /\// { keep(signoff, interface($7) " input", $5 * 1000) }
            $1 == "slack" && $2 == side && $3 == "output " check && interface($6) != "" { keep(signoff, interface($6) " output", $5 * 1000) }
            END {
                for (key in openroad) {
                    split(key, part, " ")
                    difference = (key in signoff) ? sprintf("%+.1f", openroad[key] - signoff[key]) : "-"
                    printf "%-10s %-7s %-6s %10.1f %10.1f %10s %10s %10s\n", part[1], part[2], corner == "SS" ? "setup" : "hold",
                        openroad[key], sta[key], (key in flat) ? flat[key] : "-", (key in signoff) ? sprintf("%.1f", signoff[key]) : "-", difference
                }
            }
        ' "$out/wrapper_openroad_$corner.ports" "$out/wrapper_sta_$corner.ports" "$views/work/func_$corner.ports" \
            FS='\t' "$tsv" | sort
    done
} > "$out/ports.txt"
cat "$out/ports.txt"

# The two readers of the Liberty must agree.
for corner in SS FF; do
    if ! cmp -s "$out/wrapper_openroad_$corner.ports" "$out/wrapper_sta_$corner.ports"; then
        echo "readback: FAIL, openroad and sta read the $corner model differently"
        failed+=("agree_$corner")
    fi
done

if [ "${#failed[@]}" -ne 0 ]; then
    echo "readback: FAIL ${failed[*]}"
    exit 1
fi
echo "readback: pass, every view read back"
