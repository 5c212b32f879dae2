#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
args = parser.parse_args()


def drop(level, path):
    """The level's ir_drop_pct, or the reason it cannot be had."""
    try:
        report = json.load(open(path))
    except OSError as error:
        return None, f"{level}: {path}: {error.strerror}"
    except ValueError as error:
        return None, f"{level}: {path} is not JSON ({error})"
    if "ir" in report.get("not_run", []):
        return None, f"{level}: {path} is from a run that left the ir check out"
    check = report.get("checks", {}).get("ir")
    figure = (check or {}).get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    # A check's figures carry the value with its record state; the run's figures are bare.
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)) or figure < 0:
        return None, f"{level}: {path} has no figure ir_drop_pct"
    print(f"{level}: {figure:.3f}% ({path}, ir check {check.get('status', 'without status') if check else 'absent'})")
    return float(figure), None


figures = []
problems = []
for level, path in (("slice", args.slice), ("top", args.top)):
    figure, problem = drop(level, path)
    figures.append(figure)
    if problem:
        problems.append(problem)

for problem in problems:
    print(f"cannot judge {problem}")
if problems:
    print(f"CHECK ir_drop_total FAIL - {args.limit:g}%")
    sys.exit(1)

total = sum(figures)
verdict = "PASS" if total <= args.limit else "FAIL"
print(f"CHECK ir_drop_total {verdict} {total:.2f}% {args.limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
