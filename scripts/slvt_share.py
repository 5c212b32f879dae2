#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "netlist"))
from verilog_cells import NetlistError, read_modules

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# Taps, fillers and decaps carry no logic, so they count in neither share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--limit", type=float, required=True, help="percent")
parser.add_argument("--name", default="slvt_share")
args = parser.parse_args()

try:
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"{args.netlist}: no module {args.top}")
except NetlistError as error:
    print(f"cannot judge: {error}")
    print(f"CHECK {args.name} FAIL - {args.limit:g}%")
    sys.exit(1)

flavours = collections.Counter()
others = collections.Counter()
for cell, _, _ in modules[args.top].instances:
    match = KIT_CELL.match(cell)
    if match and PHYSICAL.match(match[1]):
        continue
    if match:
        flavours[match[2]] += 1
    else:
        others[cell] += 1

total = sum(flavours.values())
if not total:
    print(f"cannot judge: {args.top} in {args.netlist} has no kit cells")
    print(f"CHECK {args.name} FAIL - {args.limit:g}%")
    sys.exit(1)

share = 100.0 * flavours["SL"] / total
for flavour in ("R", "L", "SL"):
    print(f"{flavour:3} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.1f}%")
print(f"all {total:8d}")
if others:
    print("not counted: " + ", ".join(f"{count} {cell}" for cell, count in sorted(others.items())))
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"CHECK {args.name} {verdict} {share:.1f}% {args.limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
