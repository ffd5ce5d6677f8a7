#!/usr/bin/env python3
import math
import re
import sys

sdc_file, work, table_file = sys.argv[1:]


def slacks(path):
    found = {}
    for line in open(path):
        name, direction, side, slack = line.split()
        found[name, side] = None if slack == "none" else float(slack)
    return found


# A -max budget is resolved at the SS arrival and a -min budget at the FF one, so each is compared at that corner.
corner_of = {"max": "SS", "min": "FF"}
reference = {corner: slacks(f"{work}/func_{corner}.reference") for corner in ("SS", "FF")}
flat = {corner: slacks(f"{work}/flat_{corner}.slacks") for corner in ("SS", "FF")}

# tightening
# The project's budgets count from the reference register, and the timer credits the part of its clock path that a
# port's path shares. From the clock pin that credit is lost: an output's -max budget then reads up to a few ps
# looser. Each port budget that reads better than under the project's constraints is tightened by the difference,
# rounded up to 0.01 ps, which moves that port's slack by the same amount at both corners.
tightening = {}
for (name, side), slack in flat["SS"].items():
    corner = corner_of[side]
    resolved = flat[corner].get((name, side))
    project = reference[corner].get((name, side))
    if resolved is None or project is None:
        continue
    if resolved - project > 0.005:
        tightening[name, side] = math.ceil((resolved - project) * 100) / 100

pattern = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) (-clock \[get_clocks \{[^}]*\}\] -(min|max) -add_delay "
                     r"\[get_ports \{([^}]*)\}\])$")
lines = []
applied = set()
for line in open(sdc_file).read().splitlines():
    match = pattern.match(line)
    if match and (match[5], match[4]) in tightening:
        amount = tightening[match[5], match[4]]
        value = float(match[2]) + (amount if match[4] == "max" else -amount)
        line = f"set_{match[1]}_delay {value:.4f} {match[3]}"
        applied.add((match[5], match[4]))
    lines.append(line)
missing = set(tightening) - applied
if missing:
    print(f"budgets: no delay line for {sorted(missing)[:5]}")
    sys.exit(1)
ports = {name for name, side in tightening}
note = (f"# {len(ports)} ports have a budget tightened so that none reads better than under the project's constraints, "
        f"listed in work/budgets.txt.")
header = next(index for index, line in enumerate(lines) if not line.startswith("#"))
lines.insert(header, note)
open(sdc_file, "w").write("\n".join(lines) + "\n")

for corner in ("SS", "FF"):
    path = f"{work}/flat_{corner}.slacks"
    rows = []
    for line in open(path):
        name, direction, side, slack = line.split()
        if slack != "none" and (name, side) in tightening:
            slack = f"{float(slack) - tightening[name, side]:.3f}"
        rows.append(f"{name} {direction} {side} {slack}")
    open(path, "w").write("\n".join(rows) + "\n")

with open(table_file, "w") as table:
    table.write(f"{'port':24s} {'side':4s} {'tightened':>9s}\n")
    for (name, side), amount in sorted(tightening.items()):
        table.write(f"{name:24s} {side:4s} {amount:9.2f}\n")
largest = max(tightening.values(), default=0.0)
print(f"budgets: {len(tightening)} port budgets tightened to the project's, by up to {largest:.2f} ps")
