#!/usr/bin/env python3
import json
import pathlib
import re

TOP = "rde_slice"
BENCH_TOP = "nolina_rde_tb"
MACROS = {"fakeregfile_128x64", "fakeram7_64x256"}

modules = {}
for path in sorted(pathlib.Path("rtl").glob("*.sv")):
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
model = sorted(pathlib.Path("model").glob("*_pkg.sv")) + sorted(
    path for path in pathlib.Path("model").glob("*.sv") if not path.name.endswith("_pkg.sv"))
bench = sorted(path for path in pathlib.Path("tb").glob("*.sv") if path.stem != BENCH_TOP)
bench += [pathlib.Path("tb") / f"{BENCH_TOP}.sv"]

# The slice is tested where it stands, by every run of the top's testbench.
top_bench = json.loads(pathlib.Path("design.json").read_text())["bench"]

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
    "model": "model/rde_model.sv",
    "macros": sorted(MACROS),
    "platform": "asap7",
    "flow": {"config": "flow/rde_slice/setup.tcl", "sdc": ["constraints/rde_slice_func.sdc"]},
    "goal": {"figure": "area", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}
pathlib.Path("designs/rde_slice.json").write_text(json.dumps(design, indent=2) + "\n")
