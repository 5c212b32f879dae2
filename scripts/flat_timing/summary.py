#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--skew-limit", type=float, required=True)
parser.add_argument("--sessions", nargs="+", default=["func_slow", "func_fast", "shift_slow", "shift_fast"],
                    help="the MODE_CORNER sessions that must be there")
parser.add_argument("--check", choices=("timing", "skew", "both"), default="both")
parser.add_argument("logs", nargs="+")
args = parser.parse_args()

FLAT = re.compile(r"^FLAT (\w+) (\w+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$")
SKEW = re.compile(r"^SKEW (\w+) (\w+) (\w+) (\S+) (\S+)$")

sessions = []
skews = []
problems = []
for log in args.logs:
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        problems.append(f"{log}: {error.strerror}")
        continue
    flat = [FLAT.match(line) for line in lines if line.startswith("FLAT ")]
    skew = [SKEW.match(line) for line in lines if line.startswith("SKEW ")]
    if len(flat) != 1 or not flat[0] or len(skew) != 2 or not all(skew):
        problems.append(f"{log}: no complete summary (the session stopped or printed something unexpected)")
        continue
    mode, corner, *figures = flat[0].groups()
    sessions.append((mode, corner, *map(float, figures)))
    for match in skew:
        skews.append((match[1], match[2], match[3], float(match[4])))

print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in sessions:
    print(f"{mode:6} {corner:6} {setup_wns:10.1f} {setup_tns:12.1f} {hold_wns:10.1f} {hold_tns:12.1f}")
for mode, corner, clock, spread in skews:
    print(f"{mode:6} {corner:6} {clock} spread {spread:.1f} ps")
for problem in problems:
    print(f"cannot judge {problem}")

# Every mode and corner must have been timed, or the check fails.
expected = {tuple(session.split("_", 1)) for session in args.sessions}
missing = expected - {(session[0], session[1]) for session in sessions}
for mode, corner in sorted(missing):
    print(f"cannot judge: no session for {mode} at {corner}")

worst_slack = min((min(session[2], session[4]) for session in sessions), default=float("nan"))
worst_skew = max((skew[3] for skew in skews), default=float("nan"))
timing_ok = not problems and not missing and worst_slack >= 0
skew_ok = not problems and not missing and worst_skew <= args.skew_limit
if args.check in ("timing", "both"):
    print(f"CHECK flat_timing {'PASS' if timing_ok else 'FAIL'} {worst_slack:.1f}ps 0ps")
if args.check in ("skew", "both"):
    print(f"CHECK clock_skew {'PASS' if skew_ok else 'FAIL'} {worst_skew:.1f}ps {args.skew_limit:g}ps")
passed = {"timing": timing_ok, "skew": skew_ok, "both": timing_ok and skew_ok}[args.check]
sys.exit(0 if passed else 1)
