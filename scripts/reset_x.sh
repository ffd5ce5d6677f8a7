#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/reset_x}
netlist=${NETLIST:-build/flow/1_synth.v}
rtl_dir=${RTL_DIR:-}
break_kind=${BREAK:-}
units="ctrl reduce inv gram vec_port recon ingest"
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "reset x: FAIL $*"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
command -v python3 > /dev/null || fail "python3 not found"
bench=tests/reset_x/mug_reset_x_tb.sv
models=(rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv)
for file in "${models[@]}" "$bench"; do
    [ -f "$file" ] || fail "missing $file"
done
case $break_kind in
    "" | gate | output) ;;
    *) fail "unknown BREAK=$break_kind (gate or output)" ;;
esac

# RTL_DIR selects the RTL instead of the netlist
if [ -n "$rtl_dir" ]; then
    listed=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "no file list in design.json"
    [ -n "$listed" ] || fail "empty file list in design.json"
    sources=(rtl/models/ICGx1_ASAP7_75t_R.sv)
    for file in $listed; do
        sources+=("$rtl_dir/${file#rtl/}")
    done
    for file in "${sources[@]}"; do
        [ -f "$file" ] || fail "missing $file"
    done

    # BREAK=gate drops the reset term from the control unit's clock-gate enable, and BREAK=output drops the
    # reset of the res_valid register
    if [ -n "$break_kind" ]; then
        if [ "$break_kind" = gate ]; then
            target=mug.sv
            edit='/assign ctrl_enable/,/;/ s/ | ~core_reset_n//'
        else
            target=mug_ctrl.sv
            edit='0,/^ *res_valid_reg <= 1.b0;/ { /^ *res_valid_reg <= 1.b0;/ d }'
        fi
        mkdir -p "$out/break"
        sed "$edit" "$rtl_dir/$target" > "$out/break/$target"
        cmp -s "$rtl_dir/$target" "$out/break/$target" && fail "BREAK=$break_kind changed nothing in $target"
        diff "$rtl_dir/$target" "$out/break/$target"
        for i in "${!sources[@]}"; do
            [ "${sources[$i]}" = "$rtl_dir/$target" ] && sources[$i]=$out/break/$target
        done
    fi

    {
        echo "localparam int UNITS = 7;"
        echo "localparam int GATES = 7;"
        echo "string unit_name [UNITS] = '{\"${units// /\", \"}\"};"
        echo "int gate_unit [GATES] = '{0, 1, 2, 3, 4, 5, 6};"
        echo "wire [GATES-1:0] gate_clock;"
        index=0
        for unit in $units; do
            echo "assign gate_clock[$index] = dut.${unit}_clk;"
            index=$((index + 1))
        done
        echo "wire core_reset_n = dut.core_reset_n;"
    } > "$out/probes.svh"
    cells=()
else
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
    [ -d "$platform/verilog/stdcell" ] || fail "no cell models in $platform/verilog/stdcell"

    # cell models
    # The kit has Verilog views of its RVT cells only, so the LVT and SLVT cells are copies of them under the
    # other names. Each register output gets 10 ps because with zero-delay cells a register behind a clock
    # gate would sample data launched on the same edge.
    mkdir -p "$out/cells"
    cells=()
    for file in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v "$platform/verilog/stdcell/empty.v"; do
        for vt in R L SL; do
            copy=$out/cells/$(basename "$file" .v)_$vt.v
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
                -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' "$file" > "$copy"
            cells+=("$copy")
        done
    done
    delayed=$(cat "$out"/cells/*SEQ*_R.v | grep -c "buf #0.01")
    [ "$delayed" -gt 0 ] || fail "no register output found in the sequential cell models"

    # probes and deliberate faults
    # Unit clocks are the GCLK pins of the clock gates found under u_<unit>_clkgate or inside u_<unit>, and the
    # SRAM wrappers' gates form one more group. The synchronized core
    # reset is the inverse of the QN pin of the second stage of u_core_rst_sync. A fault ties the input that
    # brings the reset into a cell to its inactive level, in the enable of the control unit's clock gate
    # (BREAK=gate) or in the next state of the res_valid register (BREAK=output). Either must fail the check.
    python3 - "$netlist" "$out" "$units sram" "$break_kind" << 'EOF' || fail "netlist probes"
import os
import re
import sys

netlist, out, units, break_kind = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4]
text = open(netlist).read()
name = r'(?:\\\S+|[A-Za-z_][\w$]*)'
outputs = {'Y', 'Q', 'QN', 'H', 'L', 'CON', 'SN', 'GCLK'}

def stop(message):
    print(f"netlist: {message}")
    sys.exit(1)

# modules
modules = {}
for module in re.finditer(r'^module\s+(' + name + r')\s*(?:\(.*?\))?\s*;(.*?)^endmodule', text, re.S | re.M):
    body, offset = module.group(2), module.start(2)
    instances = []
    for instance in re.finditer(r'^\s*(' + name + r')\s+(' + name + r')\s*\((.*?)\)\s*;', body, re.S | re.M):
        pins = dict(re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', instance.group(3), re.S))
        span = (offset + instance.start(3), offset + instance.end(3))
        instances.append((instance.group(1), instance.group(2), pins, span))
    ports = {kind: set(re.findall(r'^\s*' + kind + r'\s+(?:\[[^]]*\]\s*)?(' + name + r')\s*;', body, re.M))
             for kind in ('input', 'output')}
    modules[module.group(1)] = {'instances': instances, 'ports': ports}
if 'mug' not in modules:
    stop(f"no module mug in {netlist}")

# cells by hierarchical path
leaves = []
scopes = {(): ('mug', None)}
uses = {}
def walk(module, path):
    uses[module] = uses.get(module, 0) + 1
    drivers = modules[module].setdefault('drivers', {})
    for cell, instance, pins, span in modules[module]['instances']:
        if cell in modules:
            scopes[path + (instance,)] = (cell, pins)
            for port, net in pins.items():
                if port in modules[cell]['ports']['output']:
                    drivers.setdefault(net, ('child', instance, port))
            walk(cell, path + (instance,))
        else:
            leaf = {'name': '/'.join(part.lstrip('\\') for part in path + (instance,)), 'path': path + (instance,),
                    'scope': path, 'module': module, 'cell': cell, 'pins': pins, 'span': span}
            leaves.append(leaf)
            for pin, net in pins.items():
                if pin in outputs:
                    drivers[net] = ('cell', leaf)
walk('mug', ())

def reference(path, pin):
    return 'dut.' + '.'.join(part + ' ' if part.startswith('\\') else part for part in path) + '.' + pin

def find(pattern, kind):
    return [leaf for leaf in leaves if re.search(pattern, leaf['name']) and re.match(kind, leaf['cell'])]

# unit clocks and synchronized core reset
gates = [leaf for leaf in leaves if leaf['cell'].startswith('ICG')]
gate_unit = []
for gate in gates:
    # the tree stage names a clone of a gate inside a unit or a wrapper by its flattened path, as in
    # ctrl_g_skid_0_u_skid_clkgate_clkgate_2 or angle_ram0_u_rdata_clkgate_clkgate_1
    owner = [index for index, unit in enumerate(units)
             if re.search(rf'(^|/)u_{unit}_clkgate(/|$)', gate['name']) or gate['name'].startswith(f'u_{unit}/')
             or (unit != 'sram' and re.match(rf'{unit}_(?!ram\d_)\w*_clkgate_clkgate(_\d+)?$', gate['name']))
             or (unit == 'sram' and re.match(r'(u_\w+_ram\d/|\w+_ram\d_u_\w+_clkgate_clkgate(_\d+)?$)', gate['name']))]
    if len(owner) != 1:
        stop(f"clock gate {gate['name']} belongs to no unit")
    gate_unit.append(owner[0])
for index, unit in enumerate(units):
    if index not in gate_unit:
        stop(f"no clock gate under u_{unit}_clkgate in {netlist}")
synchronizer = find(r'(^|/)u_core_rst_sync/reset_n\b', 'DFFASRHQN')
if len(synchronizer) != 1:
    stop(f"{len(synchronizer)} second stages of u_core_rst_sync in {netlist}")
synchronizer = synchronizer[0]

with open(os.path.join(out, 'probes.svh'), 'w') as probes:
    probes.write(f"localparam int UNITS = {len(units)};\n")
    probes.write(f"localparam int GATES = {len(gates)};\n")
    probes.write("string unit_name [UNITS] = '{" + ', '.join(f'"{unit}"' for unit in units) + "};\n")
    probes.write("int gate_unit [GATES] = '{" + ', '.join(str(unit) for unit in gate_unit) + "};\n")
    probes.write("wire [GATES-1:0] gate_clock;\n")
    for index, gate in enumerate(gates):
        probes.write(f"assign gate_clock[{index}] = {reference(gate['path'], 'GCLK')};\n")
    probes.write(f"wire core_reset_n = ~{reference(synchronizer['path'], 'QN')};\n")
print(f"netlist: {len(leaves)} cells, {len(gates)} clock gates, core reset at {synchronizer['name']}")
if not break_kind:
    sys.exit(0)

# driver of a net, followed across module ports
def driver(scope, net):
    for _ in range(64):
        module = scopes[scope][0]
        found = modules[module]['drivers'].get(net)
        if found and found[0] == 'cell':
            return found[1]
        if found:
            scope, net = scope + (found[1],), found[2]
        elif scope and net in modules[module]['ports']['input']:
            net = scopes[scope][1].get(net, '')
            scope = scope[:-1]
        else:
            return None
    return None

# level of the synchronized core reset on a net, 0 for active low, through buffers and inverters only
def reset_level(scope, net):
    inverted = 0
    for _ in range(64):
        leaf = driver(scope, net)
        if leaf is None:
            return None
        if leaf is synchronizer:
            return (inverted + 1) % 2
        if not re.match(r'(BUF|INV|HB)', leaf['cell']):
            return None
        inverted += leaf['cell'].startswith('INV')
        scope, net = leaf['scope'], leaf['pins'].get('A', '')
    return None

# the first input, nearest the start, that carries the reset
def reset_term(leaf, pin):
    queue = [(leaf['scope'], leaf['pins'][pin])]
    seen = set(queue)
    while queue and len(seen) < 500:
        cell = driver(*queue.pop(0))
        if cell is None or re.match(r'(DFF|SDF|ICG|DHL|DLL|fakeram)', cell['cell']):
            continue
        for input_pin, net in cell['pins'].items():
            if input_pin in outputs:
                continue
            level = reset_level(cell['scope'], net)
            if level is not None:
                return cell, input_pin, level
            if (cell['scope'], net) not in seen:
                seen.add((cell['scope'], net))
                queue.append((cell['scope'], net))
    stop(f"no reset term found before pin {pin} of {leaf['name']}")

if break_kind == 'gate':
    targets = [gate for gate, unit in zip(gates, gate_unit) if units[unit] == 'ctrl']
    start_pin = 'ENA'
else:
    targets = find(r'(^|/)u_ctrl/res_valid_reg\b', '(DFF|SDF)')
    start_pin = 'D'
    if len(targets) != 1:
        stop(f"{len(targets)} registers named u_ctrl/res_valid_reg in {netlist}")

edits = {}
for target in targets:
    cell, pin, level = reset_term(target, start_pin)
    if uses[cell['module']] != 1:
        stop(f"{cell['name']} sits in a module used {uses[cell['module']]} times")
    value = "1'b1" if level == 0 else "1'b0"
    start, end = cell['span']
    edited, count = re.subn(r'(\.' + pin + r'\s*\()\s*(.*?)\s*\)', lambda match: match.group(1) + value + ')',
                            text[start:end], 1, re.S)
    if count != 1:
        stop(f"pin {pin} of {cell['name']} not found")
    edits[cell['span']] = edited
    print(f"BREAK={break_kind}: reset term of {target['name']} at pin {pin} of {cell['name']} ({cell['cell']}), "
          f"{cell['pins'][pin]} tied to {value}")

os.makedirs(os.path.join(out, 'break'), exist_ok=True)
with open(os.path.join(out, 'break', os.path.basename(netlist)), 'w') as copy:
    position = 0
    for (start, end), edited in sorted(edits.items()):
        copy.write(text[position:start] + edited)
        position = end
    copy.write(text[position:])
EOF
    sources=("$netlist")
    if [ -n "$break_kind" ]; then
        sources=("$out/break/$(basename "$netlist")")
        [ -f "${sources[0]}" ] || fail "BREAK=$break_kind wrote no netlist"
    fi
fi

# compile
# Icarus reports unsupported constructs that it can ignore, here constant selects in the RTL and conditional
# edge paths in the cell models, as "sorry" lines without failing, so only its exit status and its other
# lines count.
timeout 300 iverilog -g2012 -I "$out" -o "$out/reset_x.vvp" -s mug_reset_x_tb \
    "${cells[@]}" "${models[@]}" "${sources[@]}" "$bench" > "$out/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    grep -v -e "constant selects in always_\* processes" -e "ifnone with an edge-sensitive path" \
        "$out/compile.log" | head -n 40
    [ "$status" -eq 124 ] && fail "compile time-out after 300 s"
    fail "compile (iverilog exit $status)"
fi

# simulate
timeout 300 vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ "$status" -eq 124 ] && fail "time-out after 300 s"
[ "$status" -eq 0 ] || fail "vvp exit $status"

cases=$(grep -cE "^case (power_up|core_idle|core_pulse|fab_alone): (pass|FAIL)" "$out/run.log")
[ "$cases" -eq 4 ] || fail "$cases of 4 case lines"
last=$(tail -n 1 "$out/run.log")
case $last in
    "reset x: PASS "*) exit 0 ;;
    "reset x: FAIL "*) exit 1 ;;
    *) fail "no result line" ;;
esac
