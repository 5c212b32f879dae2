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
