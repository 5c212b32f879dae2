#!/usr/bin/env python3
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH_TOP = "nolina_rde_tb"
RUNS = ["workload", "latency", "c1", "c64", "dr_rows", "dr_norm", "dr_window",
        "core_reset", "ring_reset", "resets_min", "errors"]


def sources(folder, first=()):
    # Packages compile ahead of the modules that import them.
    found = sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))
    head = [name for name in first if name in found]
    packages = [name for name in found if name.endswith("_pkg.sv") and name not in head]
    return head + packages + [name for name in found if name not in head and name not in packages]


def bench_files():
    files = sources("model") + sources("tb")
    top = f"tb/{BENCH_TOP}.sv"
    if top in files:
        files.remove(top)
        files.append(top)
    return files


def check_runs():
    # Every run name must be one that the testbench reads.
    bench = ROOT / "tb" / f"{BENCH_TOP}.sv"
    if not bench.exists():
        return
    text = bench.read_text()
    missing = [name for name in RUNS if not re.search(rf'"{name}"', text)]
    if missing:
        sys.exit(f"design_json: {bench.name} has no run named {', '.join(missing)}")


def design():
    return {
        "generated": "by scripts/design_json.py; edit that script, not this file",
        "top": "nolina_rde",
        "files": sources("rtl", first=["rtl/rde_pkg.sv"]) + sources("rtl/macro_models"),
        "inc": [],
        "clocks": [
            {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
        "bench": {
            "top": BENCH_TOP,
            "files": bench_files(),
            "inc": [],
            "data": ["tests/cases"],
            "timescale": "1ns/1ps",
            "plusargs": [f"+test={name}" for name in RUNS] + ["+test=resets_min +seed=2"],
        },
        "spec": "doc/specification.rst",
        "model": sources("model"),
        "macros": ["fakeram7_64x256", "fakeregfile_128x64", "rde_slice"],
        "platform": "asap7",
        "flow": {"config": "flow/nolina_rde/setup.tcl", "sdc": ["constraints/nolina_rde_func.sdc"]},
        "goal": {"figure": "bench_elements_per_cycle", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    check_runs()
    text = json.dumps(design(), indent=2) + "\n"
    target = ROOT / "design.json"
    if "--check" in sys.argv[1:]:
        if not target.exists() or target.read_text() != text:
            sys.exit("design_json: design.json is out of date; run python3 scripts/design_json.py")
        return
    target.write_text(text)


if __name__ == "__main__":
    main()
