#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UNIT_GATES = {
    "u_ingest": "ingest",
    "u_recon": "recon",
    "u_vec_port": "vec_port",
    "u_gram": "gram",
    "u_inv": "inv",
    "u_reduce": "reduce",
    "u_ctrl": "ctrl",
}


def fail(message):
    print(f"activity: FAIL {message}")
    sys.exit(1)


def read_saif(path, scope):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    net = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)$")
    header = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b(.*?)\)?$")
    stack = []
    nets = {}
    duration = None
    timescale = None
    depth = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        match = net.match(text)
        if match and stack and stack[-1] is None:
            name = ".".join(stack[:-1] + [match.group(1).replace("\\", "")])
            nets[name] = tuple(int(match.group(index)) for index in (2, 3, 4, 5))
            continue
        if text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1].replace("\\", ""))
            continue
        if text == "(NET":
            stack.append(None)
            continue
        if text == ")":
            if stack:
                stack.pop()
            else:
                depth -= 1
            continue
        match = header.match(text)
        if match:
            if match.group(1) == "SAIFILE":
                depth += 1
            elif match.group(1) == "DURATION":
                duration = int(match.group(2))
            elif match.group(1) == "TIMESCALE":
                timescale = match.group(2).strip()
            continue
        fail(f"{path}:{number}: unparsed line: {text[:80]}")
    if stack or depth != 0:
        fail(f"{path}: unbalanced instances at the end (truncated dump?)")
    if not duration:
        fail(f"{path}: no DURATION")
    if timescale != "1ps":
        fail(f"{path}: timescale {timescale}, expected 1ps")

    prefix = scope + "."
    scoped = {name[len(prefix):]: value for name, value in nets.items() if name.startswith(prefix)}
    if not scoped:
        fail(f"{path}: no nets under {scope}")
    return scoped, duration


# flop list from the synthesis netlist
# The netlist keeps one module per instance, named after the instance path
# (mug_gram_lane$mug.u_gram.g_group[0].g_lane[0].u_lane), and every flop carries its register bit name.
def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    module = re.compile(r"^module\s+(\\\S+|\w+)\s*\((.*?)^endmodule", re.M | re.S)
    instance = re.compile(r"^[ \t]*(\\\S+|\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[\w$]+)\s*\)")
    bodies = {}
    for found in module.finditer(text):
        name = found.group(1).lstrip("\\")
        if name == top:
            bodies[name] = ("", found.group(2))
        elif f"${top}." in name:
            bodies[name] = (name.split(f"${top}.", 1)[1] + ".", found.group(2))
        else:
            fail(f"{path}: module {name} is not named after its instance")
    if top not in bodies:
        fail(f"{path}: no module {top}")

    flops = {}
    cells = collections.Counter()
    ports = {}
    for name, (prefix, body) in bodies.items():
        for match in instance.finditer(body):
            kind = match.group(1).lstrip("\\")
            label = prefix + match.group(2).lstrip("\\")
            pins = {port: prefix + net.strip().lstrip("\\") for port, net in pin.findall(match.group(3))}
            if kind in bodies:
                for port, net in pins.items():
                    ports[f"{label}.{port}"] = net
            elif re.match(r"(ASYNC_)?DFF|SDF", kind):
                if "CLK" not in pins or label in flops:
                    fail(f"{path}: no CLK pin on {label}, or a second flop of that name")
                flops[label] = (kind, pins["CLK"])
                cells[kind] += 1
            elif re.match(r"DHL|DLL", kind):
                fail(f"{path}: latch {label} ({kind})")
    if not flops:
        fail(f"{path}: no flops found")

    # clock nets traced up through the ports to the top module
    def source(net):
        while net in ports:
            net = ports[net]
        return net

    flops = {name: (kind, source(net)) for name, (kind, net) in flops.items()}
    return flops, cells


# netlist flop name to its RTL register bit, e.g. u_gram.fetch_tone[3]$_DFFE_PN0P_ -> u_gram.fetch_tone[3]
def register_bit(name):
    return name.split("$", 1)[0]


def vector_name(bit):
    return re.sub(r"(\[\d+\])+$", "", bit)


def write_table(rows, columns, path_tsv, title, lines_out, limit=None):
    def shown(value, digits):
        return f"{value:.{digits}f}" if isinstance(value, float) else str(value)

    header = [label for label, _, _ in columns]
    cells = [[shown(row[key], digits) for _, key, digits in columns] for row in rows[:limit]]
    widths = [max([len(header[index])] + [len(cell[index]) for cell in cells]) for index in range(len(header))]

    def line(items):
        return "  ".join(item.ljust(width) if index == 0 else item.rjust(width)
                         for index, (item, width) in enumerate(zip(items, widths))).rstrip()

    lines_out.extend([title, "", line(header)] + [line(cell) for cell in cells] + [""])
    with open(path_tsv, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(shown(row[key], 6) for _, key, _ in columns) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", default="mug_activity_top.bench.dut")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=int, default=60)
    options = parser.parse_args()

    nets, duration = read_saif(options.saif, options.scope)
    flops, cells = read_netlist(options.netlist, "mug")

    # clock edges
    for clock in ("core_clk", "fab_clk"):
        if clock not in nets:
            fail(f"{clock} missing under {options.scope}")
    cycles = nets["core_clk"][3] // 2
    if cycles == 0:
        fail("core_clk never toggles")

    def edges(clock_net):
        if clock_net not in nets:
            fail(f"clock net {clock_net} not in the dump")
        return nets[clock_net][3] / 2

    # flop bits with their activity
    # Verilator numbers every dumped vector from bit 0 and keeps unpacked arrays as arrays, while synthesis keeps the
    # declared range and flattens some arrays into one word. A register whose bit count agrees on both sides is
    # therefore paired as a whole, and one that lost constant bits in synthesis is paired bit by bit by name.
    dumped = collections.defaultdict(list)
    for name in nets:
        dumped[vector_name(name)].append(name)
    registers = collections.defaultdict(list)
    for name, (cell, clock_net) in flops.items():
        registers[vector_name(register_bit(name))].append((register_bit(name), clock_net))
    bits = []
    missing = []
    by_name = 0
    for vector, members in sorted(registers.items()):
        members.sort()
        if len(dumped.get(vector, [])) == len(members):
            pairs = zip(members, sorted(dumped[vector]))
        else:
            pairs = [(member, member[0]) for member in members]
            by_name += 1
        for (bit, clock_net), net in pairs:
            if net not in nets:
                missing.append(bit)
                continue
            bits.append((bit, clock_net, edges(clock_net), nets[net][3]))
    if missing:
        for bit in missing[:20]:
            print(f"activity: no dump net for flop {bit}")
        fail(f"{len(missing)} of {len(flops)} flops have no net in the dump")

    def summary(name, members):
        count = len(members)
        clocked = sum(edge for _, _, edge, _ in members) / cycles / count
        new_value = sum(toggles for _, _, _, toggles in members) / cycles / count
        return {
            "name": name,
            "bits": count,
            "clocks": ",".join(sorted({clock for _, clock, _, _ in members})),
            "gate": "-",
            "enable": "-",
            "gate_clocked": "-",
            "clocked": clocked,
            "new_value": new_value,
            "wasted": count * (clocked - new_value),
        }

    # per unit
    by_unit = collections.defaultdict(list)
    for entry in bits:
        by_unit[entry[0].split(".", 1)[0] if "." in entry[0] else "mug"].append(entry)
    unit_rows = []
    for unit, members in by_unit.items():
        row = summary(unit, members)
        if unit in UNIT_GATES:
            gate = UNIT_GATES[unit]
            if f"{gate}_enable" not in nets:
                fail(f"gate enable {gate}_enable not in the dump")
            row["gate"] = f"u_{gate}_clkgate"
            row["enable"] = nets[f"{gate}_enable"][1] / duration
            row["gate_clocked"] = edges(f"{gate}_clk") / cycles
        unit_rows.append(row)
    unit_rows.sort(key=lambda row: -row["wasted"])
    total = summary("total", bits)
    total["clocks"] = "-"
    unit_rows.append(total)

    # per register
    by_vector = collections.defaultdict(list)
    for entry in bits:
        by_vector[vector_name(entry[0])].append(entry)
    vector_rows = sorted((summary(name, members) for name, members in by_vector.items()),
                         key=lambda row: -row["wasted"])

    cell_text = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
    text = [
        f"workload: {cycles} core_clk cycles, {nets['fab_clk'][3] // 2} fab_clk cycles, {duration / 1000:.0f} ns",
        f"flops: {cell_text} in {options.netlist}",
        f"dump: {options.saif}, {len(bits)} flop bits found, {by_name} registers paired bit by bit",
        "shares are per core_clk cycle (a fab_clk register is clocked at about 0.5)",
    ]
    if "mug" not in by_unit:
        text.append("mug top level: no flops of its own")
    text.append("")
    unit_columns = [
        ("unit", "name", 0),
        ("bits", "bits", 0),
        ("clocks", "clocks", 0),
        ("gate", "gate", 0),
        ("enable_high", "enable", 3),
        ("gate_clocked", "gate_clocked", 3),
        ("clocked", "clocked", 3),
        ("new_value", "new_value", 4),
        ("wasted_edges", "wasted", 1),
    ]
    write_table(unit_rows, unit_columns, f"{options.out}/units.tsv", "flop activity by unit", text)
    vector_columns = [
        ("register", "name", 0),
        ("bits", "bits", 0),
        ("clock", "clocks", 0),
        ("clocked", "clocked", 3),
        ("new_value", "new_value", 4),
        ("wasted_edges", "wasted", 1),
    ]
    write_table(vector_rows, vector_columns, f"{options.out}/registers.tsv",
                f"flop activity by register, top {options.top} by wasted clock edges", text, options.top)
    with open(f"{options.out}/activity.txt", "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()
