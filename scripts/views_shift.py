#!/usr/bin/env python3
import re
import sys

corner, raw, flat_file, model_file, late_file, early_file, table_file = sys.argv[1:]


def slacks(path):
    found = {}
    for line in open(path):
        name, direction, side, slack = line.split()
        found[name, side] = (direction, None if slack == "none" else float(slack))
    return found


flat = slacks(flat_file)
model = slacks(model_file)

# shifts
# A port that the model reads better than the flat block is moved by the difference. Constraint tables move in both
# libraries, so the result does not depend on which one the tool takes a check's margin from. Clock-to-output
# tables move later in the late library for setup and earlier in the early library for hold.
setup = {}
hold = {}
later = {}
earlier = {}
missing = []
rows = []
for (name, side), (direction, reference) in sorted(flat.items()):
    if reference is None:
        continue
    measured = model.get((name, side), (direction, None))[1]
    if measured is None:
        missing.append(f"{name} {side}")
        continue
    difference = max(measured - reference, 0.0)
    if direction == "input":
        (setup if side == "max" else hold)[name] = difference
    else:
        (later if side == "max" else earlier)[name] = difference
    rows.append(f"{name:24s} {direction:6s} {side:3s} {reference:10.3f} {measured:10.3f} {difference:8.3f}")
if missing:
    print(f"shift: {corner} model has no path at {len(missing)} port checks that the flat block times: {missing[:10]}")
    sys.exit(1)
with open(table_file, "w") as table:
    table.write(f"{'port':24s} {'dir':6s} {'chk':3s} {'flat':>10s} {'model':>10s} {'shift':>8s}\n")
    table.write("\n".join(rows) + "\n")


def shifted(early):
    pin = None
    kind = None
    table = None
    lines = []
    for line in open(raw):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match[1]
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match[1]
        match = re.match(r"\s*(\w+)\(", line)
        if match and match[1] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                                  "rise_transition", "fall_transition"):
            table = match[1]
        offset = 0.0
        if line.lstrip().startswith("values("):
            if kind == "setup_rising":
                offset = setup.get(pin, 0.0)
            elif kind == "hold_rising":
                offset = hold.get(pin, 0.0)
            elif kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
                offset = -earlier.get(pin, 0.0) if early else later.get(pin, 0.0)
        if offset:
            line = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?", lambda number: f"{float(number[0]) + offset:.5f}", line)
        if re.match(r"\s*library\s*\(", line):
            line = re.sub(r"\(\s*(\w+)\s*\)", lambda name: f"({name[1]}_{'min' if early else 'max'})", line)
        if re.match(r"\s*comment\s*:", line):
            use = ("hold, read with read_liberty -min beside the late library" if early
                   else "setup, read with read_liberty -max beside the early library")
            note = (f" Setup and hold tables and clock-to-output delays are shifted so that no port reads better than "
                    f"the flat block under mug_func.sdc with sign-off's derates. This library times {use}.")
            line = re.sub(r'";\s*$', note + '";\n', line)
        lines.append(line)
    return "".join(lines)


open(late_file, "w").write(shifted(False))
open(early_file, "w").write(shifted(True))
moved = {kind: sum(1 for value in values.values() if value > 0)
         for kind, values in (("setup", setup), ("hold", hold), ("later", later), ("earlier", earlier))}
largest = max([0.0] + [value for values in (setup, hold, later, earlier) for value in values.values()])
print(f"shift: {corner}, ports moved for input setup {moved['setup']}, input hold {moved['hold']}, "
      f"output setup {moved['later']}, output hold {moved['earlier']}, largest {largest:.1f} ps")
