#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TRACKS = re.compile(r"^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;")
LAYER = re.compile(r"\+ LAYER (\S+)")
PIN_PLACE = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))")
MACRO = re.compile(r"^\s*- (\S+) ((?:fakeram7_|fakeregfile_)\S*) .*\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) (F?)([NSEW]) ;")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
steps = {}
section = None
pin = layer = special = None
moved = turned = None

# Two copies at once: one with the first signal pin a track east, one with the first macro mirrored.
with open(args.source) as source, open(out / "pin_moved.def", "w") as pin_file, \
        open(out / "macro_turned.def", "w") as macro_file:
    for line in source:
        pin_line = macro_line = line
        words = line.split()
        if words[:1] in (["PINS"], ["COMPONENTS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif words[:1] == ["TRACKS"] and TRACKS.match(line):
            step, name = TRACKS.match(line).groups()
            steps.setdefault(name, int(step))

        if section == "PINS" and not moved:
            if words[:1] == ["-"]:
                pin, layer, special = words[1], None, "SPECIAL" in words
            layer = LAYER.search(line)[1] if LAYER.search(line) else layer
            place = PIN_PLACE.search(line)
            if place and not special and layer in steps:
                x = int(place[2])
                pin_line = line[:place.start()] + place[1] + str(x + steps[layer]) + place[3] + line[place.end():]
                moved = f"pin {pin} moved from x {x} to {x + steps[layer]}, one {layer} track"

        if section == "COMPONENTS" and not turned and MACRO.match(line):
            name, master, flipped, facing = MACRO.match(line).groups()
            new = facing if flipped else "F" + facing
            macro_line = re.sub(r" F?[NSEW] ;", f" {new} ;", line)
            turned = f"macro {name} ({master}) turned from {flipped}{facing} to {new}"

        pin_file.write(pin_line)
        macro_file.write(macro_line)

if not moved or not turned:
    print(f"{args.source}: found {'no signal pin on a layer with tracks' if not moved else 'no SRAM macro'} to change")
    sys.exit(1)
print(f"pin_moved.def: {moved}")
print(f"macro_turned.def: {turned}")
