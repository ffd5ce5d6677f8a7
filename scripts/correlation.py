#!/usr/bin/env python3
import csv
import statistics
import sys
from pathlib import Path

STAGES = ["tree", "hold", "route", "eco"]
CHECKS = {"setup": "setup at SS", "hold": "hold at FF", "port_hold": "hold at FF from input ports"}


def read_stage(path):
    if not path.is_file():
        sys.exit(f"correlation: no {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"correlation: {path} has no endpoints")
    return rows


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{item:<{width}}" for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{item:<{width}}" for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: correlation.py FOLDER (with tree.tsv, hold.tsv, route.tsv and eco.tsv)")
    folder = Path(sys.argv[1])
    stages = {stage: read_stage(folder / f"{stage}.tsv") for stage in STAGES}

    # every stage must list the same endpoints with the same sign-off slack
    reference = [(row["check"], row["endpoint"], row["signoff_ps"]) for row in stages["tree"]]
    for stage, rows in stages.items():
        if [(row["check"], row["endpoint"], row["signoff_ps"]) for row in rows] != reference:
            sys.exit(f"correlation: {stage}.tsv lists other endpoints than tree.tsv")

    for check, title in CHECKS.items():
        header = ["endpoint", "sign-off"]
        for stage in STAGES:
            header += [stage, "diff"]
        rows = []
        differences = {stage: [] for stage in STAGES}
        for index, (kind, endpoint, signoff) in enumerate(reference):
            if kind != check:
                continue
            start = stages["tree"][index]["startpoint"]
            row = [f"``{start}`` to ``{endpoint}``" if check == "port_hold" else f"``{endpoint}``", signoff]
            for stage in STAGES:
                slack = float(stages[stage][index]["stage_ps"])
                difference = slack - float(signoff)
                differences[stage].append(difference)
                row += [f"{slack:.1f}", f"{difference:+.1f}"]
            rows.append(row)
        if not rows:
            sys.exit(f"correlation: no {check} endpoints")
        print(f"{title[0].upper()}{title[1:]}, {len(rows)} worst endpoints of sign-off (ps; diff is the stage's slack less sign-off's)")
        print()
        print(rst_table(header, rows))
        print()
        summary = [[stage, f"{max(values):+.1f}", f"{statistics.mean(values):+.1f}", f"{min(values):+.1f}"]
                   for stage, values in differences.items()]
        print(rst_table(["stage", "worst diff", "mean diff", "least diff"], summary))
        print()


if __name__ == "__main__":
    main()
