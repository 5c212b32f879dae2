#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--kind", choices=("scan", "xprop"), required=True)
args = parser.parse_args()

try:
    text = open(args.log).read()
except OSError as error:
    print(f"cannot judge: {args.log}: {error.strerror}")
    print(f"CHECK {args.name} FAIL - -")
    sys.exit(1)

for line in text.splitlines():
    if line.startswith(("SCAN chain", "XPROP")) and "RESULT" not in line:
        print(line)

if args.kind == "scan":
    found = re.findall(r"^SCAN RESULT (\d+) of (\d+) chains failed$", text, re.M)
    if len(found) != 1:
        print(f"cannot judge: {args.log} has {len(found)} result lines (the run stopped early or did not build)")
        print(f"CHECK {args.name} FAIL - -")
        sys.exit(1)
    failed, chains = map(int, found[0])
    passed = chains - failed
    verdict = "PASS" if failed == 0 and chains > 0 else "FAIL"
    print(f"CHECK {args.name} {verdict} {passed}/{chains} {chains}/{chains}")
else:
    found = re.findall(r"^XPROP RESULT (\d+) of (\d+) samples unknown", text, re.M)
    if len(found) != 1:
        print(f"cannot judge: {args.log} has {len(found)} result lines (the run stopped early or did not build)")
        print(f"CHECK {args.name} FAIL - 0")
        sys.exit(1)
    unknown, samples = map(int, found[0])
    verdict = "PASS" if unknown == 0 and samples > 0 else "FAIL"
    print(f"CHECK {args.name} {verdict} {unknown} 0")
sys.exit(0 if verdict == "PASS" else 1)
