#!/usr/bin/env python3
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="the check's name, such as rde_slice_func")
parser.add_argument("--mode", required=True)
parser.add_argument("--sdc", required=True, help="the hand-off SDC")
parser.add_argument("--flow", required=True, help="the flow's figures under the project SDC")
parser.add_argument("--log", required=True, help="the log of the hand-off session")
parser.add_argument("--limit", type=float, default=1.0, help="largest difference in ps")
args = parser.parse_args()

CORNERS = ("slow", "fast")
SIDES = ("setup", "hold")

# PLAIN SDC
# Commands of the SDC standard, and the object queries they may nest.
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_case_analysis", "set_timing_derate", "set_load", "set_driving_cell", "set_drive", "set_input_transition",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_min_pulse_width", "set_max_time_borrow", "set_clock_gating_check", "set_ideal_network",
    "set_operating_conditions", "set_wire_load_mode", "set_wire_load_model", "set_fanout_load",
    "set_port_fanout_number", "set_logic_zero", "set_logic_one", "set_logic_dc",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "list", "all_inputs", "all_outputs", "all_clocks", "all_registers"}
BRACED = re.compile(r"\{[^{}]*\}")
NESTED = re.compile(r"\[\s*([A-Za-z_]\w*)")


def lint(path):
    problems = []
    try:
        text = open(path).read()
    except OSError as error:
        return [f"{path}: {error.strerror}"], 0
    commands = 0
    for number, line in enumerate(text.replace("\\\n", " ").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands += 1
        bare = BRACED.sub("{}", line)
        word = bare.split()[0]
        if word not in COMMANDS:
            problems.append(f"{path}: command {word} is not plain SDC: {line[:120]}")
        elif "$" in bare:
            problems.append(f"{path}: a Tcl variable: {line[:120]}")
        else:
            problems += [f"{path}: query {query} is not plain SDC: {line[:120]}"
                         for query in NESTED.findall(bare) if query not in QUERIES]
    if not re.search(r"^set_units -time ps -capacitance fF$", text, re.M):
        problems.append(f"{path}: no set_units -time ps -capacitance fF")
    return problems, commands


# FIGURES
def slack(text):
    value = float(text)
    if not math.isfinite(value) or abs(value) > 1e20:
        raise ValueError(f"{text} is no slack")
    return value


def read_figures(path, pattern, problems):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return figures, []
    for line in lines:
        match = pattern.match(line)
        if not match:
            continue
        corner, setup, hold = match.groups()
        if corner in figures:
            problems.append(f"{path}: {corner} twice")
        try:
            figures[corner] = {"setup": slack(setup), "hold": slack(hold)}
        except ValueError as error:
            problems.append(f"{path}: {corner}: {error}")
    for corner in CORNERS:
        if corner not in figures:
            problems.append(f"{path}: no figures at {corner}")
    return figures, lines


problems, commands = lint(args.sdc)
if not commands:
    problems.append(f"{args.sdc}: no commands")

flow, _ = read_figures(args.flow, re.compile(rf"^FLOW {re.escape(args.mode)} (\w+) setup (\S+) hold (\S+)$"), problems)
handoff, log = read_figures(args.log, re.compile(r"^HANDOFF (\w+) setup (\S+) hold (\S+)$"), problems)

# SESSION LOG
# The timer must read the SDC without a word, load no sign-off procedure and end normally. The
# one line it may print while reading names the file it reads.
if log:
    if "HANDOFF SDC BEGIN" not in log or "HANDOFF SDC END" not in log:
        problems.append(f"{args.log}: the SDC was not read to its end")
    else:
        window = log[log.index("HANDOFF SDC BEGIN") + 1:log.index("HANDOFF SDC END")]
        problems += [f"{args.log}: while reading the SDC: {line}" for line in window
                     if not line.startswith("read ") or args.sdc not in line]
    if "HANDOFF SIGN-OFF PROCEDURES none" not in log:
        problems.append(f"{args.log}: sign-off procedures were loaded, or the session did not say")
    if "HANDOFF DONE" not in log:
        problems.append(f"{args.log}: the session did not end")
    problems += [f"{args.log}: {line}" for line in log if line.startswith("TIMER STATUS")]

# COMPARISON
worst = 0.0
print(f"{args.name}, ps")
print(f"  {'corner':8}{'setup flow':>12}{'hand-off':>10}{'hold flow':>12}{'hand-off':>10}")
for corner in CORNERS:
    if corner not in flow or corner not in handoff:
        continue
    print(f"  {corner:8}{flow[corner]['setup']:12.3f}{handoff[corner]['setup']:10.3f}"
          f"{flow[corner]['hold']:12.3f}{handoff[corner]['hold']:10.3f}")
    for side in SIDES:
        difference = abs(flow[corner][side] - handoff[corner][side])
        worst = max(worst, difference)
        if difference > args.limit:
            problems.append(f"{side} at {corner}: flow {flow[corner][side]:.3f} ps, hand-off "
                            f"{handoff[corner][side]:.3f} ps, {difference:.3f} ps apart")

for problem in problems:
    print(problem)
judged = all(corner in flow and corner in handoff for corner in CORNERS)
figure = f"{worst:.3f}ps" if judged else "-"
print(f"CHECK handoff_sdc_{args.name} {'FAIL' if problems else 'PASS'} {figure} {args.limit:g}ps")
sys.exit(1 if problems else 0)
