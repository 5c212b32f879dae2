#!/usr/bin/env python3
"""Run the mutant proofs and their control mutants with SymbiYosys."""

import argparse
import concurrent.futures
import pathlib
import resource
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
RTL = ROOT / "rtl"

MEMORY = 8_000_000 * 1024   # bytes of address space for each proof
TIME = 900                  # seconds for each proof

ACC = ["rtl/rde_pkg.sv", "rtl/rde_slice_acc.sv", "tests/proofs/acc_rules.sv",
       "tests/proofs/acc_ghost.sv", "tests/proofs/acc_lane.sv"]
# The slice with its macros cut, under the rules of its inputs.
SLICE = ["rtl/rde_pkg.sv", "rtl/rde_slice.sv", "rtl/rde_slice_state.sv", "rtl/rde_slice_queue.sv",
         "rtl/rde_slice_acc.sv", "rtl/rde_slice_norm.sv", "rtl/rde_slice_fit.sv",
         "rtl/rde_slice_round.sv", "rtl/rde_slice_egress.sv", "rtl/rde_slice_regs.sv",
         "rtl/rde_slice_counter.sv", "tests/proofs/regfile_free.sv", "tests/proofs/slice_inputs.sv"]

# PROOFS
# name: top, sources, mutant, engine and depth, whether the proof must pass, parameters.
# Only k-induction counts as proven. The slice runs of the normalizer are
# bounded and do not pass the flow until a proof replaces them.
ACC_MITER = ACC + ["tests/proofs/acc_miter.sv"]
FIT = ACC + ["rtl/rde_slice_fit.sv", "tests/proofs/fit_check.sv"]
RULES = SLICE + ["tests/proofs/acc_rules.sv", "tests/proofs/rules_check.sv"]
NORM_MITER = SLICE + ["tests/proofs/norm_miter.sv"]
LAND_FLOW = SLICE + ["tests/proofs/land_flow.sv"]
LAND_MITER = LAND_FLOW + ["tests/proofs/land_miter.sv"]

PROOFS = {
    "fit_sum23": ("fit_check", FIT, "fit_sum23_low", ("induction", 8), True, ""),
    "sum_row": ("acc_miter", ACC_MITER, "sum_row_every_cycle", ("induction", 8), True, ""),
    "sum_valid": ("acc_miter", ACC_MITER, "sum_valid_high", ("induction", 8), True, ""),
    "acc_rules": ("rules_check", RULES, None, ("induction", 3), True, ""),
    "land_slot": ("norm_miter", NORM_MITER, "land_slot_inverted", ("bounded", 25), True, ""),
    "land_tag": ("norm_miter", NORM_MITER, "land_tag_inverted", ("bounded", 25), True, ""),
    "land_flow_queue": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=0"),
    "land_flow_entries": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=1"),
    "land_flow_queued_chain": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=2"),
    "land_flow_queued_bounds": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=3"),
    "land_flow_open": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=4"),
    "land_flow_full": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=5"),
    "land_flow_held": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=6"),
    "land_flow_open_chain": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=7"),
    "land_flow_open_bounds": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=8"),
    "land_flow_pipeline": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=9"),
    "land_flow_popped": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=10"),
    "land_flow_apart": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=11"),
    "land_flow_busy": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=12"),
    "land_flow_released": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=13"),
    "land_flow_head": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=14"),
    "land_flow_entries_high": ("land_flow", LAND_FLOW, None, ("induction", 1), True, "-G GROUP=15"),
    "land_slot_miter": ("land_miter", LAND_MITER, "land_slot_inverted", ("induction", 10), True, ""),
    "land_tag_miter": ("land_miter", LAND_MITER, "land_tag_inverted", ("induction", 10), True, "-G MUTANT_TAG=1"),
    # C is 1 to 64 in the metal and final revisions, so a half takes at most 64 beats
    "fit_window6": ("fit_check", FIT, "fit_window6_low", ("induction", 8), True, "-G LANE=15 -G MAX_BEATS=64"),

    # control mutants that change a port
    "fit_sum23_control": ("fit_check", FIT, "fit_sum23_high", ("induction", 8), False, ""),
    "fit_window6_control": ("fit_check", FIT, "fit_window6_low", ("bounded", 80), False,
                            "-G LANE=15 -G MAX_BEATS=65"),
    "sum_row_control": ("acc_miter", ACC_MITER, "sum_row_never", ("induction", 8), False, "-G CHECK_MUTANT=0"),
    "sum_valid_control": ("acc_miter", ACC_MITER, "sum_valid_low", ("induction", 8), False, "-G CHECK_MUTANT=0"),
    "land_slot_control": ("norm_miter", NORM_MITER, "land_slot_never", ("bounded", 25), False, ""),
    "land_tag_control": ("norm_miter", NORM_MITER, "land_tag_never", ("bounded", 25), False, ""),
    "land_slot_miter_control": ("land_miter", LAND_MITER, "land_slot_never", ("induction", 10), False,
                                "-G CHECK_MUTANT=0"),
    "land_tag_miter_control": ("land_miter", LAND_MITER, "land_tag_never", ("induction", 10), False,
                               "-G MUTANT_TAG=1 -G CHECK_MUTANT=0"),
}

ENGINES = {
    "induction": "mode prove\ndepth {depth}\n\n[engines]\nsmtbmc yices",
    "bounded": "mode bmc\ndepth {depth}\n\n[engines]\nabc bmc3",
}

# The memories are mapped to registers, which the solvers take far faster.
SBY = """[options]
{engine}

[script]
read_slang --top {top} {parameters} {names}
prep -top {top}
flatten
memory_map
opt -fast

[files]
{files}
"""


def limit():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY, MEMORY))


def run(name, build):
    top, sources, mutant, (kind, depth), must_pass, parameters = PROOFS[name]
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    files = [ROOT / source for source in sources]
    if mutant:
        mutant_file = folder / f"{mutant}.sv"
        subprocess.run([sys.executable, HERE / "mutate.py", mutant, RTL, mutant_file], check=True)
        files.append(mutant_file)
    names = " ".join(path.name for path in files)
    (folder / "proof.sby").write_text(SBY.format(
        engine=ENGINES[kind].format(depth=depth), top=top, parameters=parameters, names=names,
        files="\n".join(str(path) for path in files)))

    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, preexec_fn=limit,
                                capture_output=True, text=True, timeout=TIME)
        log = result.stdout + result.stderr
        status = "PASS" if "DONE (PASS" in log else "FAIL" if "DONE (FAIL" in log else "ERROR"
    except subprocess.TimeoutExpired as timeout:
        log = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        status = "TIMEOUT"
    seconds = time.monotonic() - start
    (folder / "proof.log").write_text(log)

    if must_pass and kind == "bounded":
        good = False
        verdict = f"no failure within {depth} cycles, bounded only" if status == "PASS" else f"fails ({status})"
    elif must_pass:
        good = status == "PASS"
        verdict = f"proven, k-induction depth {depth}" if good else f"not proven ({status})"
    else:
        failed = [line.split("failed assertion ")[-1] for line in log.splitlines() if "failed assertion" in line]
        good = status == "FAIL" and bool(failed)
        verdict = f"fails as it must ({', '.join(failed)})" if good else f"does not fail ({status})"
    return name, good, f"{name}: {mutant or top}: {verdict}, {seconds:.0f} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path, help="folder for the proof runs")
    parser.add_argument("names", nargs="*", help="proofs to run, all by default")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    names = args.names or list(PROOFS)
    for name in names:
        if name not in PROOFS:
            sys.exit(f"prove.py: no proof {name}")
    args.build.mkdir(parents=True, exist_ok=True)

    bad = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, good, line in pool.map(lambda name: run(name, args.build.resolve()), names):
            print(line, flush=True)
            if not good:
                bad.append(name)
    if bad:
        sys.exit(f"prove.py: {len(bad)} of {len(names)} proofs did not give the required result: {' '.join(bad)}")


if __name__ == "__main__":
    main()
