#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH_TOP = "nolina_rde_tb"
RUNS = ["workload", "latency", "c1", "c64", "dr_rows", "dr_norm", "dr_window",
        "core_reset", "ring_reset", "resets_min", "errors"]

# FINAL REVISION
# The final revision is built from a patched copy of the sources under build/final/src. Its
# testbench runs the base runs and those of the test plan's section Final revision, and repeats
# the workload and latency runs in the stochastic mode.
FINAL_SOURCE = "build/final/src/"
FINAL_RUNS = ["round_shift", "round_limits", "round_saturation", "round_writes", "round_resets"]
FINAL_REPEATS = ["+test=workload +round=stochastic", "+test=latency +round=stochastic"]
REVISIONS = {
    "base": {"source": "", "runs": RUNS, "repeats": [], "target": "design.json", "generated": "by scripts/design_json.py"},
    "final": {"source": FINAL_SOURCE, "runs": RUNS + FINAL_RUNS, "repeats": FINAL_REPEATS, "target": "designs/nolina_rde_final.json",
              "generated": "by scripts/design_json.py --revision final"},
}


def sources(folder, first=(), source=""):
    # Packages compile ahead of the modules that import them.
    first = [source + name for name in first]
    found = sorted(str(path.relative_to(ROOT)) for path in (ROOT / source / folder).glob("*.sv"))
    head = [name for name in first if name in found]
    packages = [name for name in found if name.endswith("_pkg.sv") and name not in head]
    return head + packages + [name for name in found if name not in head and name not in packages]


def bench_files(source):
    files = sources("model", source=source) + sources("tb", source=source)
    top = f"{source}tb/{BENCH_TOP}.sv"
    if top in files:
        files.remove(top)
        files.append(top)
    return files


def check_runs(source, runs):
    # Every run name must be one that the testbench reads.
    bench = ROOT / source / "tb" / f"{BENCH_TOP}.sv"
    if not bench.exists():
        return
    text = bench.read_text()
    missing = [name for name in runs if not re.search(rf'"{name}"', text)]
    if missing:
        sys.exit(f"design_json: {bench.name} has no run named {', '.join(missing)}")


def design(revision):
    source, runs = revision["source"], revision["runs"]
    return {
        "generated": f"{revision['generated']}; edit that script, not this file",
        "top": "nolina_rde",
        "files": sources("rtl", ["rtl/rde_pkg.sv"], source) + sources("rtl/macro_models", source=source),
        "inc": [],
        "clocks": [
            {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
        "bench": {
            "top": BENCH_TOP,
            "files": bench_files(source),
            "inc": [],
            "data": [f"{source}tests/cases"],
            "timescale": "1ns/1ps",
            "plusargs": [f"+test={name}" for name in runs] + ["+test=resets_min +seed=2"] + revision["repeats"],
        },
        "spec": "doc/specification.rst",
        "model": sources("model", source=source),
        "macros": ["fakeram7_64x256", "fakeregfile_128x64", "rde_slice"],
        "platform": "asap7",
        "flow": {"config": "flow/nolina_rde/setup.tcl", "sdc": ["constraints/nolina_rde_func.sdc"]},
        "goal": {"figure": "bench_elements_per_cycle", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="base")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    revision = REVISIONS[args.revision]
    if revision["source"] and not (ROOT / revision["source"] / "rtl").is_dir():
        sys.exit(f"design_json: there is no {revision['source']}rtl; run make final-src")
    check_runs(revision["source"], revision["runs"])
    text = json.dumps(design(revision), indent=2) + "\n"
    target = ROOT / revision["target"]
    if args.check:
        if not target.exists() or target.read_text() != text:
            sys.exit(f"design_json: {revision['target']} is out of date; run python3 scripts/design_json.py"
                     + (f" --revision {args.revision}" if args.revision != "base" else ""))
        return
    target.write_text(text)


if __name__ == "__main__":
    main()
