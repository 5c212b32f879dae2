#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="a written hand-off SDC of the slice")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.sdc).read()

# BAD COPIES
# Each copy takes one hand edit. An edit that finds nothing to change stops the run, since the
# copy would then be a good input.
EDITS = {
    # The south inputs' late budget raised from 300 to 500 ps.
    "budget": (r"^(set_input_delay )300\.0+( .*-max )", r"\g<1>500.000000\2"),
    # A port that the slice does not have.
    "unmatched": (r"^(set_load .*\[get_ports \{)busy(\}\])", r"\1busy_n\2"),
    # The budgets taken from the sign-off procedure again.
    "procedure": (r"^(set_units .*)$", r"\1\nsource /opt/signoff/sdc.tcl"),
    # Times and loads stated in ns and pF, while the numbers are in ps and fF.
    "units": (r"^set_units -time ps -capacitance fF$", "set_units -time ns -capacitance pF"),
}

os.makedirs(args.out, exist_ok=True)
for name, (pattern, replacement) in EDITS.items():
    edited, count = re.subn(pattern, replacement, text, flags=re.M)
    if not count:
        sys.exit(f"{args.sdc}: the {name} edit finds nothing to change")
    with open(os.path.join(args.out, f"{name}.sdc"), "w") as file:
        file.write(edited)
    print(f"{name}.sdc: {count} lines edited")
