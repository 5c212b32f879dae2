include = "signoff/rde_slice.limits.toml"
design = "designs/rde_slice_final.json"

[files]
synth = "build/rde_slice_final/synth/synth.v"
def = "build/rde_slice_final/6_final.def"
gds = "build/rde_slice_final/6_final.gds"

# FROZEN BASE
# The final slice is synthesised afresh, so its cells, placement and clock tree are new; its
# outline, pins and ports are the base's. Placement would cover every cell, so the macros' places
# are not kept here.
[frozen]
start = "build/rde_slice/6_final.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "the final revision keeps the base outline, pins and macro placement (the specification, section Final revision)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rde_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rde_slice_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# The top's tables, which the top's testbench around the slice needs.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# PORT BUDGETS
# Derived from the top's floorplan in the functional constraints.
[[timing.port]]
name = "*"
input_ns = [0.04, 0.3]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "egr_*"
output_ns = [0.0, 0.6]

# UNREAD INPUTS
# ROUND_SEED takes the whole of cfg_wdata, so only the reserved tag bits stay unread.
[[allow]]
what = "unread_input"
names = ["xb_tag[24]", "xb_tag[25]", "xb_tag[26]", "xb_tag[27]", "xb_tag[28]", "xb_tag[29]", "xb_tag[30]", "xb_tag[31]", "xb_tag[32]"]
reason = "bits 32 to 24 of the crossbar tag are reserved and driven low by the top (the interface specification, section Slice ports)"

# GOALS
# Latency and throughput stay those of the base in both rounding modes (the specification,
# section Latency and size).
[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_elements_per_cycle"
min = 64.0
