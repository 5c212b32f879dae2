#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--busy", required=True)
parser.add_argument("--idle", required=True)
parser.add_argument("--limit", type=float, required=True, help="percent")
args = parser.parse_args()

ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
# Macros and pads are left out; every other group is standard cells.
LEFT_OUT = {"Macro", "Pad"}
EXPECTED = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}


def groups(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    found = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            found[match[1]] = float(match[5])
    if set(found) != EXPECTED:
        raise ValueError(f"{path}: groups {sorted(found)}, not {sorted(EXPECTED)}")
    cells = sum(total for group, total in found.items() if group not in LEFT_OUT | {"Total"})
    if abs(cells + found["Macro"] + found["Pad"] - found["Total"]) > 1e-3 * found["Total"]:
        raise ValueError(f"{path}: the groups do not add up to the total")
    return cells, found


try:
    busy, busy_groups = groups(args.busy)
    idle, idle_groups = groups(args.idle)
    if busy <= 0:
        raise ValueError(f"{args.busy}: no standard-cell power")
except ValueError as error:
    print(f"cannot judge: {error}")
    print(f"CHECK idle_power FAIL - {args.limit:g}%")
    sys.exit(1)

print(f"{'group':14} {'busy mW':>10} {'idle mW':>10}")
for group in ("Sequential", "Combinational", "Clock", "Macro"):
    print(f"{group:14} {1e3 * busy_groups[group]:10.3f} {1e3 * idle_groups[group]:10.3f}")
print(f"{'cells':14} {1e3 * busy:10.3f} {1e3 * idle:10.3f}")
share = 100.0 * idle / busy
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"CHECK idle_power {verdict} {share:.1f}% {args.limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
