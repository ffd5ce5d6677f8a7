#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# header names of a per-instance power table: the field each one fills and its factor to mW
COLUMNS = {
    "instance": ("instance", None),
    "master": ("master", None),
    "cell": ("master", None),
    "internal": ("internal", 1.0),
    "switching": ("switching", 1.0),
    "leakage": ("leakage", 1.0),
    "total": ("total", 1.0),
}
for _field in ("internal", "switching", "leakage", "total"):
    for _suffix, _factor in (("_mw", 1.0), ("_uw", 1e-3), ("_w", 1e3)):
        COLUMNS[_field + _suffix] = (_field, _factor)

COMPONENTS = ("internal", "switching", "leakage")
STAGES = ["synth", "floorplan", "scan_replace", "pdn", "global_place", "stitch", "repair", "detail", "cts", "hold",
          "route", "droute", "eco", "final"]
UNITS = ["u_ingest", "u_recon", "u_vec_port", "u_gram", "u_inv", "u_reduce", "u_ctrl", "u_regs", "macros", "top"]

CLASSES = {
    "clock_tree": "clock tree buffers and trunk",
    "clock_gates": "clock gates (unit gate clones)",
    "registers": "registers",
    "multipliers": "multiplier arrays",
    "enable_mux": "enable muxes",
    "select_mux": "select muxes",
    "repair_buffers": "added by repair (repair, cts)",
    "hold_buffers": "added by hold repair (hold)",
    "route_buffers": "added on the global route (route)",
    "eco_buffers": "added by the ECO (eco)",
    "other_logic": "other combinational logic",
    "macros": "macros",
    "physical": "fill, tap and decap",
    "unclassified": "unclassified",
}
ADDED_BY = {"repair": "repair_buffers", "cts": "repair_buffers", "hold": "hold_buffers", "route": "route_buffers",
            "eco": "eco_buffers"}
CLOCK_GROUP = ("clock_tree", "clock_gates")
LOGIC_GROUP = ("multipliers", "enable_mux", "select_mux", "repair_buffers", "hold_buffers", "route_buffers",
               "eco_buffers", "other_logic")

# the tree stage's own trunk, free-cluster and macro tap buffers, and clock_tree_synthesis's buffers and dummy loads
CLOCK_NAMES = re.compile(r"^(core_clk_(trunk|free|macro)_\d+|clkbuf_.*|clkload\d+)$")
# mug_multiplier blocks, mug_inv_multiply arrays and the booth encoders that feed the encoded ones
MULTIPLIER_PATH = re.compile(r"(^|[/.])(u_block|u_weight_block|u_multiply|u_error|u_result|u_mantissa_digits"
                             r"|u_correction_digits)/")
SELECT_PATH = re.compile(r"(^|[/.])u_select/")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
COMBINATIONAL = re.compile(r"^(A2O1A1|AND|AO|BUF|CKINV|FA|HA|HB|INV|MAJ|NAND|NOR|O2A1O1|OA|OR|TIE|XNOR|XOR)")


def fail(message):
    sys.exit(f"power breakdown: FAIL: {message}")


def plain(name):
    return name.strip().replace("\\", "")


def read_stage_table(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "master", "stage", "clock_net", "enable_mux", "owner"}
        if not needed <= set(reader.fieldnames or []):
            fail(f"{path} lacks columns {sorted(needed - set(reader.fieldnames or []))}")
        rows = {}
        for row in reader:
            name = plain(row["instance"])
            if name in rows:
                fail(f"{path}: {name} appears twice")
            if row["stage"] not in STAGES:
                fail(f"{path}: {name} has unknown stage {row['stage']}")
            rows[name] = row
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_power_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    unknown = [name for name in header if name.strip().lower() not in COLUMNS]
    if unknown:
        fail(f"{path}: unknown columns {unknown}; known: {sorted(COLUMNS)}")
    mapping = [COLUMNS[name.strip().lower()] for name in header]
    fields = [field for field, factor in mapping]
    if len(set(fields)) != len(fields):
        fail(f"{path}: two columns give the same field: {header}")
    if "instance" not in fields:
        fail(f"{path}: no instance column")
    if "total" not in fields and not set(COMPONENTS) <= set(fields):
        fail(f"{path}: neither a total nor all of {COMPONENTS}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        items = line.split("\t")
        if len(items) != len(header):
            fail(f"{path}:{number}: {len(items)} fields, header has {len(header)}")
        row = {}
        for item, (field, factor) in zip(items, mapping):
            if factor is None:
                row[field] = item
                continue
            try:
                value = float(item)
            except ValueError:
                fail(f"{path}:{number}: {field} is not a number: {item!r}")
            if not math.isfinite(value) or value < 0:
                fail(f"{path}:{number}: {field} is {item}")
            row[field] = value * factor
        if "total" not in row:
            row["total"] = sum(row[component] for component in COMPONENTS)
        elif all(component in row for component in COMPONENTS):
            parts = sum(row[component] for component in COMPONENTS)
            if abs(parts - row["total"]) > 1e-6 + 1e-3 * row["total"]:
                fail(f"{path}:{number}: total {row['total']} is not the sum of its parts {parts}")
        name = plain(row["instance"])
        if name in rows:
            fail(f"{path}:{number}: {name} appears twice")
        rows[name] = row
    if not rows:
        fail(f"{path} has no instances")
    return rows, [field for field in COMPONENTS if field in fields]


def figures(report):
    # Power figures are taken by name from the report's figures table, or else from the first place that holds them.
    found = {}

    def walk(node, path):
        if isinstance(node, dict):
            for key, value in node.items():
                if isinstance(value, dict) and isinstance(value.get("value"), (int, float)):
                    value = value["value"]
                if key.endswith("power_mw") and isinstance(value, (int, float)):
                    found.setdefault(key, (float(value), f"{path}/{key}"))
                else:
                    walk(value, f"{path}/{key}")
        elif isinstance(node, list):
            for index, item in enumerate(node):
                walk(item, f"{path}[{index}]")

    if isinstance(report.get("figures"), dict):
        walk(report["figures"], "figures")
    walk(report, "")
    if "power_mw" not in found:
        fail("the report has no power_mw figure")
    print(f"report figures: {', '.join(f'{key} at {path}' for key, (value, path) in sorted(found.items()))}")
    return {key: value for key, (value, path) in found.items()}


def classify(row):
    master = row["master"]
    name = plain(row["instance"])
    stage = row["stage"]
    if MACRO.match(master):
        return "macros"
    if PHYSICAL.match(master):
        return "physical"
    if GATE.match(master):
        return "clock_gates"
    if CLOCK_NAMES.match(name) or (row["clock_net"] == "1" and BUFFER.match(master)):
        return "clock_tree"
    if REGISTER.match(master):
        return "registers"
    if not COMBINATIONAL.match(master):
        return "unclassified"
    if master.startswith("TIE"):
        return "other_logic"
    if stage in ADDED_BY:
        return ADDED_BY[stage]
    if MULTIPLIER_PATH.search(name):
        return "multipliers"
    if row["enable_mux"] == "1":
        return "enable_mux"
    if SELECT_PATH.search(name):
        return "select_mux"
    return "other_logic"


def unit_of(row, kind):
    if kind == "macros":
        return "macros"
    owner = plain(row["owner"])
    if owner == "-" or owner.startswith("port:"):
        return "top"
    first = re.sub(r"_clkgate$", "", owner.split("/")[0])
    return first if first in UNITS else "top"


def text_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(f"{item:>{width}}" if index else f"{item:<{width}}"
                       for index, (item, width) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{item:>{width}}" if index else f"{item:<{width}}"
                               for index, (item, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="power of the final netlist by class of cell, by unit and by stage")
    parser.add_argument("--power", required=True, help="per-instance power table (TSV with a header row)")
    parser.add_argument("--stages", required=True, help="scripts/cell_stages.tcl's table of the final database")
    parser.add_argument("--report", help="sign-off's report.json, for its totals")
    parser.add_argument("--no-report", action="store_true", help="compare no totals (an estimate without a report)")
    parser.add_argument("--out", required=True, help="folder for the TSV tables")
    args = parser.parse_args()
    if bool(args.report) == args.no_report:
        fail("give exactly one of --report and --no-report")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = read_stage_table(args.stages)
    power, components = read_power_table(args.power)
    print(f"power table: {args.power}, {len(power)} instances, components {', '.join(components) or 'none'}")
    print(f"stage table: {args.stages}, {len(cells)} instances")

    # join
    foreign = sorted(set(power) - set(cells))
    if foreign:
        fail(f"{len(foreign)} instances of the power table are not in the final database, e.g. {foreign[:5]}")
    mismatched = [name for name in power if "master" in power[name] and power[name]["master"] != cells[name]["master"]]
    if mismatched:
        name = mismatched[0]
        fail(f"{len(mismatched)} instances differ in master, e.g. {name}: {power[name]['master']} in the power table, "
             f"{cells[name]['master']} in the database")

    fields = list(components) + ["total"]
    zero = {field: 0.0 for field in fields}
    by_class = defaultdict(lambda: dict(zero))
    by_unit = defaultdict(lambda: defaultdict(float))
    by_stage = defaultdict(lambda: dict(zero))
    count_class = defaultdict(int)
    count_unit = defaultdict(int)
    count_stage = defaultdict(int)
    missing = defaultdict(int)
    others = 0
    classified = []
    for name, row in cells.items():
        kind = classify(row)
        unit = unit_of(row, kind)
        count_class[kind] += 1
        count_unit[unit] += 1
        count_stage[row["stage"]] += 1
        if kind in ADDED_BY.values() and not BUFFER.match(row["master"]):
            others += 1
        if name not in power:
            missing[kind] += 1
            if kind != "physical":
                classified.append([name, row["master"], kind, unit, row["stage"], "-"])
            continue
        values = power[name]
        for field in fields:
            by_class[kind][field] += values[field]
            by_stage[row["stage"]][field] += values[field]
        by_unit[unit][kind] += values["total"]
        by_unit[unit]["total"] += values["total"]
        classified.append([name, row["master"], kind, unit, row["stage"], f"{values['total']:.6g}"])

    # instances without a power row
    # Fill, tap and decap draw nothing. Macros may be left to the report's fixed allowance, and any other cell
    # without a row means the table does not cover the design.
    uncovered = {kind: number for kind, number in missing.items() if kind not in ("physical", "macros")}
    for kind, number in sorted(missing.items()):
        print(f"no power row: {number} {CLASSES[kind]}")
    if uncovered:
        fail(f"cells without a power row: {uncovered}")
    if "physical" in by_class and by_class["physical"]["total"] > 0:
        print(f"note: fill, tap and decap cells draw {by_class['physical']['total']:.3f} mW in the power table")

    total = sum(values["total"] for values in by_class.values())
    header = ["class", "cells"] + [f"{field} mW" for field in fields]
    rows = []
    for kind in CLASSES:
        if count_class[kind]:
            rows.append([kind, count_class[kind]] + [f"{by_class[kind][field]:.3f}" for field in fields])
    rows.append(["all", len(cells)] + [f"{sum(values[field] for values in by_class.values()):.3f}" for field in fields])
    write_tsv(out / "classes.tsv", header, rows)
    shares = [f"{100 * by_class[row[0]]['total'] / total:.1f}%" if total else "-" for row in rows[:-1]] + ["100.0%"]
    print()
    print(text_table(header + ["share"], [[CLASSES.get(row[0], row[0])] + row[1:] + [share]
                                          for row, share in zip(rows, shares)]))
    print()
    print("Register internal power includes the clock pin's internal power, and the table gives no split by pin.")
    print("Where switching power is counted on the driving instance, as OpenSTA does, the charge of the register")
    print("clock pins and their wires is in the clock gates' and free clock buffers' switching power.")

    if others:
        print(f"note: {others} cells added by repair, hold or ECO stages are neither buffers nor inverters")
    unclassified = by_class["unclassified"]["total"] if "unclassified" in by_class else 0.0
    print(f"unclassified: {count_class['unclassified']} cells, {unclassified:.3f} mW")

    # by unit
    kinds = [kind for kind in CLASSES if count_class[kind] and kind != "unclassified"] + \
            (["unclassified"] if count_class["unclassified"] else [])
    header = ["unit", "cells"] + kinds + ["total"]
    rows = []
    for unit in UNITS:
        rows.append([unit, count_unit[unit]] + [f"{by_unit[unit][kind]:.3f}" for kind in kinds]
                    + [f"{by_unit[unit]['total']:.3f}"])
    print()
    print("power by unit, mW")
    print(text_table(header, rows))
    write_tsv(out / "units.tsv", header, rows)

    # by stage
    summary = {}
    summary_path = Path(args.stages).with_name(Path(args.stages).stem + "_summary.tsv")
    if summary_path.is_file():
        with open(summary_path) as handle:
            summary = {row["stage"]: row for row in csv.DictReader(handle, delimiter="\t")}
    else:
        print(f"no {summary_path}: removed and resized counts left out")
    header = ["stage", "added", "removed", "resized", "kept"] + [f"{field} mW" for field in fields]
    rows = []
    for stage in STAGES:
        if stage not in summary and not count_stage[stage]:
            continue
        facts = summary.get(stage, {})
        rows.append([stage, facts.get("added", "-"), facts.get("removed", "-"), facts.get("resized", "-"),
                     count_stage[stage]] + [f"{by_stage[stage][field]:.3f}" for field in fields])
    print()
    print("cells by the stage that added them (kept: still in the final database), and their power")
    print(text_table(header, rows))
    write_tsv(out / "stages.tsv", header, rows)

    # fill and taps without a power row are left out of the instance list
    write_tsv(out / "instances.tsv", ["instance", "master", "class", "unit", "stage", "total_mw"], classified)

    # totals against the report
    status = 0
    if args.report:
        with open(args.report) as handle:
            report = figures(json.load(handle))
        ours = {
            "power_mw": total,
            "clock_power_mw": sum(by_class[kind]["total"] for kind in CLOCK_GROUP if kind in by_class),
            "sequential_power_mw": by_class["registers"]["total"] if "registers" in by_class else 0.0,
            "combinational_power_mw": sum(by_class[kind]["total"] for kind in LOGIC_GROUP if kind in by_class),
            "macro_power_mw": by_class["macros"]["total"] if "macros" in by_class else 0.0,
        }
        for component in components:
            ours[f"{component}_power_mw"] = sum(values[component] for values in by_class.values())
        # The report may count each macro at its fixed allowance rather than at its Liberty power.
        left_out = []
        rows_sum = ours["macro_power_mw"]
        allowance = report.get("macro_power_mw")
        if missing.get("macros") and missing["macros"] != count_class["macros"]:
            fail(f"{missing['macros']} of {count_class['macros']} macros have no power row")
        if count_class["macros"] and allowance is None and missing.get("macros"):
            fail("macros have no power rows and the report has no macro_power_mw")
        if allowance is not None and abs(rows_sum - allowance) > 0.01 * max(allowance, 1e-9):
            ours["power_mw"] += allowance - rows_sum
            ours["macro_power_mw"] = allowance
            if missing.get("macros"):
                left_out.append(f"the {missing['macros']} macros have no rows: the report's macro_power_mw "
                                f"({allowance:.3f} mW) is added to the total")
            else:
                left_out.append(f"the macro rows ({rows_sum:.3f} mW) are replaced by the report's macro_power_mw "
                                f"({allowance:.3f} mW) in the total")
        print()
        print(f"totals against {args.report}")
        rows = []
        for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                    "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]:
            mine = ours.get(key)
            theirs = report.get(key)
            rows.append([key, "-" if theirs is None else f"{theirs:.3f}", "-" if mine is None else f"{mine:.3f}",
                         "-" if mine is None or theirs is None else f"{mine - theirs:+.3f}"])
        print(text_table(["figure", "report", "instances", "difference"], rows))
        print("instances: clock = clock tree and clock gates, sequential = registers, combinational = every other "
              "logic class")
        for line in left_out:
            print(f"left out: {line}")

        # Some tools count the register clock pins as clock power. Equal and opposite gaps in the clock and
        # sequential groups give that share, which the per-instance table cannot.
        if "clock_power_mw" in report and "sequential_power_mw" in report:
            clock_gap = report["clock_power_mw"] - ours["clock_power_mw"]
            sequential_gap = report["sequential_power_mw"] - ours["sequential_power_mw"]
            if abs(clock_gap) > 0.01 * report["power_mw"] and abs(clock_gap + sequential_gap) < 0.1 * abs(clock_gap):
                print(f"the report counts {clock_gap:+.3f} mW as clock that the instances give to registers "
                      f"({sequential_gap:+.3f} mW sequential), most likely the register clock pins")
        error = abs(ours["power_mw"] - report["power_mw"]) / report["power_mw"]
        if error > 0.01:
            print(f"power breakdown: FAIL: the instances add up to {ours['power_mw']:.3f} mW, the report gives "
                  f"{report['power_mw']:.3f} mW ({100 * error:.2f}% apart, limit 1%)")
            status = 1
        else:
            print(f"total: instances {ours['power_mw']:.3f} mW, report {report['power_mw']:.3f} mW, "
                  f"{100 * error:.2f}% apart")
    else:
        print()
        print("totals not compared: no report given")

    if unclassified > 0:
        print(f"power breakdown: FAIL: {unclassified:.3f} mW in {count_class['unclassified']} unclassified cells")
        status = 1
    print(f"power breakdown: {'FAIL' if status else 'pass'}, tables in {args.out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
