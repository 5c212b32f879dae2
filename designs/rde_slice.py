#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

TOP = "rde_slice"
BENCH_TOP = "nolina_rde_tb"
MACROS = {"fakeregfile_128x64", "fakeram7_64x256"}

# The final revision reads the patched copy of the sources and the top's final description.
REVISIONS = {
    "base": {"source": pathlib.Path("."), "top": "design.json", "target": "designs/rde_slice.json"},
    "final": {"source": pathlib.Path("build/final/src"), "top": "designs/nolina_rde_final.json",
              "target": "designs/rde_slice_final.json", "generated": "by designs/rde_slice.py --revision final"},
}
parser = argparse.ArgumentParser()
parser.add_argument("--revision", choices=sorted(REVISIONS), default="base")
parser.add_argument("--check", action="store_true")
args = parser.parse_args()
revision = REVISIONS[args.revision]
source = revision["source"]
if not (source / "rtl").is_dir():
    sys.exit(f"rde_slice.py: there is no {source / 'rtl'}; run make final-src")

modules = {}
for path in sorted((source / "rtl").glob("*.sv")):
    for name in re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M):
        modules[name] = path.as_posix()


def uses(path):
    text = re.sub(r"//.*", "", pathlib.Path(path).read_text())
    found = set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()", text, re.M))
    found |= set(re.findall(r"\b(\w+)::", text))
    return {name for name in found if name in modules and modules[name] != path}


slice_files, pending = [], [modules[TOP]]
while pending:
    path = pending.pop()
    if path in slice_files:
        continue
    slice_files.append(path)
    pending.extend(sorted(modules[name] for name in uses(path)))

packages = [path for path in slice_files if "package" in pathlib.Path(path).read_text().split("module")[0]]
slice_files = sorted(packages) + sorted(set(slice_files) - set(packages))
rest = sorted(path for path in set(modules.values()) if path not in slice_files)
model = sorted((source / "model").glob("*_pkg.sv")) + sorted(
    path for path in (source / "model").glob("*.sv") if not path.name.endswith("_pkg.sv"))
bench = sorted(path for path in (source / "tb").glob("*.sv") if path.stem != BENCH_TOP)
bench += [source / "tb" / f"{BENCH_TOP}.sv"]

# The slice is tested where it stands, by every run of the top's testbench.
top_bench = json.loads(pathlib.Path(revision["top"]).read_text())["bench"]

design = {
    "top": TOP,
    "files": slice_files,
    "inc": [],
    "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {
        "top": BENCH_TOP,
        "files": rest + [path.as_posix() for path in model + bench],
        "inc": [],
        "data": top_bench["data"],
        "timescale": top_bench["timescale"],
        "instance": "dut.u_slice0",
        "plusargs": top_bench["plusargs"],
    },
    "spec": "doc/interface.rst",
    "model": (source / "model" / "rde_model.sv").as_posix(),
    "macros": sorted(MACROS),
    "platform": "asap7",
    "flow": {"config": "flow/rde_slice/setup.tcl", "sdc": ["constraints/rde_slice_func.sdc"]},
    "goal": {"figure": "area", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}
if "generated" in revision:
    design = {"generated": f"{revision['generated']}; edit that script, not this file"} | design

text = json.dumps(design, indent=2) + "\n"
target = pathlib.Path(revision["target"])
if args.check:
    if not target.exists() or target.read_text() != text:
        sys.exit(f"rde_slice.py: {target} is out of date; run python3 designs/rde_slice.py --revision {args.revision}")
else:
    target.write_text(text)
