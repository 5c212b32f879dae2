#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit = pathlib.Path(args.kit)
groups = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
sources = []
for group in groups:
    found = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
    if len(found) != 1:
        sys.exit(f"expected one {group} model in {kit}, found {len(found)}")
    sources.append(found[0])
empty = kit / "empty.v"
if not empty.is_file():
    sys.exit(f"no {empty}")

# The kit ships RVT models only. The LVT and SLVT cells behave alike, so each copy only renames
# the modules; the UDPs are guarded by defines and are compiled once.
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
listing = []
for flavour in ("R", "L", "SL"):
    for source in sources + [empty]:
        text = source.read_text()
        if flavour != "R":
            text, count = re.subn(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            if not count:
                sys.exit(f"no cell renamed in {source}")
        target = out / f"{source.stem}_{flavour}.v"
        target.write_text(text)
        listing.append(str(target.resolve()))
(out / "cells.f").write_text("\n".join(listing) + "\n")
print(f"wrote {len(listing)} model files to {out}")
