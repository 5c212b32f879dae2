#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "netlist"))
from verilog_cells import NetlistError, read_modules

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist of the level")
parser.add_argument("--top", required=True)
parser.add_argument("--block-netlist", help="netlist of a hardened block that the chains run through")
parser.add_argument("--block", help="module name of that block")
parser.add_argument("--report", help="the flow's scan chain report, to compare lengths with")
parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, all toggled together")
parser.add_argument("--inactive-high", nargs="*", default=[], help="inputs held high (resets)")
parser.add_argument("--period-ns", type=float, default=10.0)
parser.add_argument("--pattern", type=int, default=256, help="bits checked on each chain")
parser.add_argument("--out", required=True, help="folder for the testbench and chains.json")
args = parser.parse_args()


def drivers(module):
    found = {}
    for cell, name, pins in module.instances:
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in OUTPUT_PINS or (cell == args.block and block_outputs.get(base) == "output"):
                found[net] = (cell, name, pin, pins)
    return found


def trace(module, driver_of, out_bit, in_name, blocks):
    """(flops, inversions, first_in_bit) from an output port bit back to a bit of in_name."""
    flops = inversions = 0
    net = out_bit
    seen = set()
    while True:
        while net in module.assigns:
            net = module.assigns[net]
        if net.startswith(in_name + "[") or net == in_name:
            return flops, inversions, net
        if net in seen:
            raise NetlistError(f"{out_bit} runs in a loop at {net}")
        seen.add(net)
        if net not in driver_of:
            raise NetlistError(f"{out_bit}: nothing drives {net}")
        cell, name, pin, pins = driver_of[net]
        if FLOP.match(cell) and pin == "QN":
            flops += 1
            inversions += 1
            net = pins.get("SI")
        elif BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inversions += 1
            net = pins.get("A")
        elif cell == args.block and pin.startswith("scan_out"):
            inner_flops, inner_inversions, inner_in = blocks[pin.replace("scan_out", "scan_in")]
            flops += inner_flops
            inversions += inner_inversions
            net = pins.get(inner_in)
        else:
            raise NetlistError(f"{out_bit}: the chain passes {cell} {name}/{pin}, which is no flop, buffer or inverter")
        if net is None:
            raise NetlistError(f"{out_bit}: {name} leaves its scan input open")


try:
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    block_outputs = {}
    block_chains = {}
    if args.block_netlist:
        block = read_modules(args.block_netlist)[args.block]
        block_outputs = block.ports
        block_driver = drivers(block)
        for bit in block.bits("scan_out"):
            flops, inversions, first = trace(block, block_driver, bit, "scan_in", {})
            block_chains[bit.replace("scan_out", "scan_in")] = (flops, inversions, first)
            if first != bit.replace("scan_out", "scan_in"):
                raise NetlistError(f"{args.block} {bit} starts at {first}")
    top_driver = drivers(top)
    chains = []
    for bit in top.bits("scan_out"):
        flops, inversions, first = trace(top, top_driver, bit, "scan_in", block_chains)
        index = int(re.search(r"\[(\d+)\]", bit)[1]) if "[" in bit else 0
        if first != bit.replace("scan_out", "scan_in"):
            raise NetlistError(f"{bit} starts at {first}, not at its own scan input")
        chains.append({"chain": index, "flops": flops, "inverting": inversions % 2 == 1})
except (NetlistError, KeyError) as error:
    print(f"cannot trace the chains: {error}")
    sys.exit(2)

# The flow's report gives each chain's flops (a top chain names its own share and the slice's).
if args.report:
    try:
        report = open(args.report).read()
    except OSError as error:
        print(f"cannot read {args.report}: {error.strerror}")
        sys.exit(2)
    reported = {}
    for line in report.splitlines():
        own = re.match(r"^chain (\d+): (\d+) flops", line)
        segment = re.match(r"^scan_in\[(\d+)\] through (\w+): (\d+) flops", line)
        through = re.match(r"^scan_in\[(\d+)\] to scan_out\[\d+\]: (\d+) flops", line)
        if own:
            reported[int(own[1])] = int(own[2])
        elif through:
            reported[int(through[1])] = int(through[2])
        elif segment:
            # Chain 2s + k runs through chain k of the slice.
            inner = block_chains.get(f"scan_in[{int(segment[1]) % 2}]")
            if inner is None:
                print(f"cannot compare {line!r}: no block chain was traced")
                sys.exit(2)
            reported[int(segment[1])] = int(segment[3]) + inner[0]
        elif line.strip():
            print(f"cannot read the report line {line!r}")
            sys.exit(2)
    for chain in chains:
        if reported.get(chain["chain"]) != chain["flops"]:
            print(f"chain {chain['chain']}: {chain['flops']} flops in the netlist, {reported.get(chain['chain'])} in the report")
            sys.exit(2)

for chain in chains:
    print(f"chain {chain['chain']}: {chain['flops']} flops, {'inverting' if chain['inverting'] else 'non-inverting'}")

# TESTBENCH
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")

chains.sort(key=lambda chain: chain["chain"])
if [chain["chain"] for chain in chains] != list(range(len(chains))):
    print("cannot number the chains: scan_out is not a vector from bit 0")
    sys.exit(2)
count = len(chains)
longest = max(chain["flops"] for chain in chains)
lengths = ", ".join(str(chain["flops"]) for chain in chains)
inverting = "".join("1" if chain["inverting"] else "0" for chain in reversed(chains))
connections = []
for port, direction in top.ports.items():
    if port in args.clocks:
        source = "clock"
    elif port in args.inactive_high:
        source = "1'b1"
    elif port == "scan_en":
        source = "1'b1"
    elif port == "scan_in":
        source = "scan_in"
    elif port == "scan_out":
        source = "scan_out"
    elif direction == "input":
        source = "'0"
    else:
        source = ""
    connections.append(f"    .{port}({source})")

bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int PATTERN = {args.pattern};
  localparam int CYCLES = {longest} + PATTERN + 4;
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTING = {count}'b{inverting};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  {args.top} dut (
{(","+chr(10)).join(connections)}
  );

  // SHIFT
  // Each chain gets its own stream from a 31-bit LFSR, applied before each rising edge.
  initial begin
    logic [30:0] state [CHAINS];
    automatic int errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 31'h2545F491 ^ (31'(chain) * 31'h9E3779B);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {{state[chain][29:0], state[chain][30] ^ state[chain][27]}};
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      #({args.period_ns / 2});
      clock = 1'b1;
      #({args.period_ns / 4});
      seen[cycle] = scan_out;
      #({args.period_ns / 4});
      clock = 1'b0;
    end

    // CHECK
    // A bit sent before edge c leaves after edge c + LENGTH - 1 has settled. Neighbouring lags
    // are counted too, so that a chain one flop short or long shows as such.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unknown = 0;
      int hits [5];
      automatic int lag_found = -1;
      for (int offset = 0; offset < 5; offset++) begin
        hits[offset] = 0;
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
          automatic int at = bit_index + LENGTH[chain] - 1 + offset - 2;
          automatic logic expected = sent[bit_index][chain] ^ INVERTING[chain];
          if (at < 0 || at >= CYCLES) continue;
          if (offset == 2 && $isunknown(seen[at][chain])) unknown++;
          if (seen[at][chain] === expected) hits[offset]++;
        end
        if (hits[offset] == PATTERN) lag_found = LENGTH[chain] + offset - 2;
      end
      if (unknown != 0 || hits[2] != PATTERN) begin
        errors++;
        $display("SCAN chain %0d FAIL: %0d flops expected, %0d of %0d bits arrived, %0d unknown, whole stream at %0s",
          chain, LENGTH[chain], hits[2], PATTERN, unknown, lag_found < 0 ? "no lag near it" : $sformatf("%0d", lag_found));
      end else begin
        $display("SCAN chain %0d PASS: %0d bits after %0d flops, %0s", chain, PATTERN, LENGTH[chain],
          INVERTING[chain] ? "inverted" : "as sent");
      end
    end
    $display("SCAN RESULT %0d of %0d chains failed", errors, CHAINS);
    $finish;
  end
endmodule
"""
(out / "scan_shift_tb.sv").write_text(bench)
print(f"wrote {out / 'scan_shift_tb.sv'}")
