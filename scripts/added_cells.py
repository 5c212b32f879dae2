#!/usr/bin/env python3
"""Counts the buffers that layout added to a level, by the step that added them and by net class.

usage: added_cells.py DEF LEF [LEF ...] [--blocks MASTER ...]

Each added buffer or inverter is traced through the chain that it belongs to, back to the
driver that synthesis wrote and forward to the loads, and the net class follows from those
ends. The step comes from the name that the step gave the cell.
"""

import argparse
import collections
import re
import sys

STEPS = [
    ("input", "port buffer (placement)"),
    ("output", "port buffer (placement)"),
    ("load_slew", "design repair"),
    ("max_length", "design repair"),
    ("wire", "design repair"),
    ("rebuffer", "setup repair"),
    ("split", "setup repair"),
    ("hold", "hold repair"),
    ("clock_", "clock trunk"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("scan_", "scan"),
]
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
    return directions


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                location = None
                if "PLACED" in statement or "FIXED" in statement:
                    index = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                    location = (int(statement[index + 2]), int(statement[index + 3]))
                components[name] = (master, location)
            elif section == "PINS":
                name = statement[1]
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
                ports[name] = direction
            elif section == "NETS":
                name = statement[1]
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                nets[name] = pins
            statement = []
    return components, ports, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--blocks", nargs="*", default=["rde_slice"])
    args = parser.parse_args()

    directions = read_lef_directions(args.lefs)
    components, ports, nets = read_def(args.def_file)
    if not nets or not components:
        sys.exit(f"error: no components or nets read from {args.def_file}")

    def is_driver(inst, pin):
        if inst == "PIN":
            return ports.get(pin) == "INPUT"
        master = components[inst][0]
        direction = directions.get((master, pin))
        if direction is None:
            direction = "OUTPUT" if pin in OUTPUT_PINS else "INPUT"
        return direction == "OUTPUT"

    def is_buffer(inst):
        return inst != "PIN" and BUFFER.match(components[inst][0]) is not None

    # Net of each buffer's input and output.
    input_net = {}
    output_net = {}
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if is_driver(inst, pin):
                drivers[net] = (inst, pin)
                if inst != "PIN" and is_buffer(inst):
                    output_net[inst] = net
            elif inst != "PIN" and is_buffer(inst):
                input_net[inst] = net

    def step_of(inst):
        for prefix, step in STEPS:
            if inst.startswith(prefix):
                return step
        return None

    def root_of(inst):
        seen = set()
        while inst != "PIN" and is_buffer(inst) and step_of(inst) and inst not in seen:
            seen.add(inst)
            net = input_net.get(inst)
            if net is None or net not in drivers:
                return None
            inst = drivers[net][0] if drivers[net][0] == "PIN" else drivers[net][0]
            if drivers[net][0] == "PIN":
                return ("PIN", drivers[net][1])
            root = drivers[net]
            if not (is_buffer(root[0]) and step_of(root[0])):
                return root
        return None

    def loads_of(inst, limit=4000):
        loads = []
        stack = [inst]
        seen = set()
        while stack and len(loads) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = output_net.get(current)
            if net is None:
                continue
            for load_inst, load_pin in nets[net]:
                if (load_inst, load_pin) == drivers.get(net):
                    continue
                if load_inst != "PIN" and is_buffer(load_inst) and step_of(load_inst):
                    stack.append(load_inst)
                else:
                    loads.append((load_inst, load_pin))
        return loads

    def block_pin(inst, pin):
        if inst == "PIN":
            return None
        master = components[inst][0]
        if master in args.blocks:
            return (inst, pin)
        return None

    def net_class(root, loads):
        ends = [root] + loads
        for inst, pin in ends:
            if inst.startswith("clock_") or pin in ("GCLK",):
                return "clock"
        for inst, pin in ends:
            if inst != "PIN" and components[inst][0].startswith("ICG") and pin == "CLK":
                return "clock"
        if root and block_pin(*root):
            inst, pin = root
            if pin.startswith("egr_"):
                return f"egress of {inst}"
            return f"block outputs to the strip ({pin.split('[')[0]}...)"
        block_loads = [(i, p) for i, p in loads if block_pin(i, p)]
        if block_loads:
            names = sorted({p.split("[")[0] for _, p in block_loads})
            insts = sorted({i for i, _ in block_loads})
            if all(n.startswith("xb_") for n in names):
                return f"crossbar bus to {insts[0] if len(insts) == 1 else 'several blocks'}"
            if any(n.startswith("scan") for n in names):
                return "scan into blocks"
            return "block control and configuration"
        if root and root[0] == "PIN" or any(i == "PIN" for i, _ in loads):
            port = root[1] if root and root[0] == "PIN" else [p for i, p in loads if i == "PIN"][0]
            return f"ports {port.split('[')[0]}"
        if root and components.get(root[0], ("",))[0].startswith("fakeram") or \
                any(i != "PIN" and components[i][0].startswith("fakeram") for i, _ in loads):
            return "exponent tables"
        return "inside the strip"

    counts = collections.Counter()
    steps_total = collections.Counter()
    classes_total = collections.Counter()
    for inst, (master, _) in components.items():
        step = step_of(inst)
        if step is None or not BUFFER.match(master):
            continue
        root = root_of(inst)
        loads = loads_of(inst)
        kind = net_class(root, loads) if root else "unknown driver"
        kind = re.sub(r"^ports (ing|egr|cred|ring|scan)\w*", lambda m: f"ports {m.group(1)}*", kind)
        counts[(step, kind)] += 1
        steps_total[step] += 1
        classes_total[kind] += 1

    print(f"added buffers by step and net class, {args.def_file}")
    print(f"{'class':48s} {'total':>7s} " + " ".join(f"{s[:14]:>14s}" for s in steps_total))
    for kind, total in classes_total.most_common():
        print(f"{kind:48s} {total:7d} " + " ".join(f"{counts[(s, kind)]:14d}" for s in steps_total))
    print(f"{'all':48s} {sum(steps_total.values()):7d} " + " ".join(f"{steps_total[s]:14d}" for s in steps_total))


if __name__ == "__main__":
    main()
