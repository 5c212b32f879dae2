include = "signoff/rde_slice.limits.toml"
design = "designs/rde_slice.json"

[files]
synth = "build/rde_slice/synth/synth.v"
def = "build/rde_slice/6_final.def"
gds = "build/rde_slice/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the base revision's slice registers are at most seven bits wide; ROUND_SEED of the final revision takes the whole word"

[[allow]]
what = "unread_input"
names = ["xb_tag[24]", "xb_tag[25]", "xb_tag[26]", "xb_tag[27]", "xb_tag[28]", "xb_tag[29]", "xb_tag[30]", "xb_tag[31]", "xb_tag[32]"]
reason = "bits 32 to 24 of the crossbar tag are reserved and driven low by the top (the interface specification, section Slice ports)"
