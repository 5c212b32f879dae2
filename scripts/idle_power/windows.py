#!/usr/bin/env python3
import re
import sys

NAMES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")

if len(sys.argv) != 2:
    sys.exit("usage: windows.py WORKLOAD_LOG")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"cannot read {sys.argv[1]}: {error.strerror}")

figures = {}
for name in NAMES:
    found = re.findall(rf"^FIGURE {name} ([0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        sys.exit(f"{sys.argv[1]}: {len(found)} lines give {name}, not one")
    figures[name] = float(found[0])
if not figures["busy_start_ns"] < figures["busy_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
    sys.exit(f"{sys.argv[1]}: the windows are out of order: {figures}")

verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
print(f"# the workload run ended with: BENCH {verdict[-1] if verdict else 'no verdict'}")
for name in NAMES:
    print(f"{name} = {figures[name]:.1f}")
