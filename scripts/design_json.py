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
# testbench takes several tests in one run, separated by commas, so that the base runs, those of
# the test plan's section Final revision and the workload and latency runs repeated in the
# stochastic mode fit in twelve runs. The workload's own run comes first, as in the base. The
# final revision takes the metal revision's patches too, and its refused-write test.
FINAL_SOURCE = "build/final/src/"
FINAL_PLUSARGS = [
    "+test=workload",
    "+test=latency",
    "+test=c1,c64",
    "+test=dr_rows,dr_window",
    "+test=dr_norm",
    "+test=core_reset,ring_reset",
    "+test=contrib_refused,resets_min,errors",
    "+test=resets_min +seed=2",
    "+test=round_shift,round_limits,round_saturation",
    "+test=round_writes",
    "+test=round_resets",
    "+test=workload,latency +round=stochastic",
]
BASE_PLUSARGS = [f"+test={name}" for name in RUNS] + ["+test=resets_min +seed=2"]

# METAL REVISION
# The base with refused CONTRIB writes, from the patches of eco/metal. Its testbench takes the
# refused-write test ahead of the errors test in one run, so the runs stay at twelve.
METAL_SOURCE = "build/metal/src/"
METAL_PLUSARGS = [entry.replace("+test=errors", "+test=contrib_refused,errors") for entry in BASE_PLUSARGS]
REVISIONS = {
    "base": {"source": "", "plusargs": BASE_PLUSARGS, "target": "design.json", "generated": "by scripts/design_json.py"},
    "metal": {"source": METAL_SOURCE, "plusargs": METAL_PLUSARGS, "target": "designs/nolina_rde_metal.json",
              "generated": "by scripts/design_json.py --revision metal"},
    "final": {"source": FINAL_SOURCE, "plusargs": FINAL_PLUSARGS, "target": "designs/nolina_rde_final.json",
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


def check_runs(source, plusargs):
    # Every test that a run names must be one that the testbench reads.
    bench = ROOT / source / "tb" / f"{BENCH_TOP}.sv"
    if not bench.exists():
        return
    text = bench.read_text()
    names = [name for entry in plusargs for found in re.findall(r"\+test=(\S+)", entry) for name in found.split(",")]
    missing = [name for name in names if not re.search(rf'"{name}"', text)]
    if missing:
        sys.exit(f"design_json: {bench.name} has no test named {', '.join(missing)}")


def design(revision):
    source = revision["source"]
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
            "plusargs": revision["plusargs"],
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
    check_runs(revision["source"], revision["plusargs"])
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
