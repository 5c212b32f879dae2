include = "signoff/nolina_rde.limits.toml"
design = "designs/nolina_rde_metal.json"

# The metal top is an ECO of the base top, timed with the base slice's views; -D
# slice_views=FOLDER, slice_build=FOLDER, top_build=FOLDER and base_top_build=FOLDER point at
# others.
[vars]
slice_views = "build/rde_slice/views"
slice_build = "build/rde_slice"
top_build = "build/nolina_rde_metal"
base_top_build = "build/nolina_rde"

# The patched RTL, synthesized, is the reference of the equivalence check.
[files]
synth = "$top_build/synth/synth.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

# FROZEN BASE
# The change rewires spares and the decode's pins only: every cell, fill included, stays where
# and as it was. Its wires and vias use M1 to M7 and V1 to V6, so the layers held are the
# supply layers above them.
[frozen]
start = "$base_top_build/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the released base top: base layers, outline, pins and clock tree stay as released (the specification, section Metal-only change)"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "rde_slice"
lef = "$slice_views/rde_slice.lef"
gds = "$slice_build/6_final.gds"
lib = { slow = "$slice_views/rde_slice_SS.lib", typical = "$slice_views/rde_slice_TT.lib", fast = "$slice_views/rde_slice_FF.lib" }

# PORT BUDGETS
# The specification budgets the functional ports in mode func only. Scan ports get the ingress
# budget in both modes, and in mode shift every other port keeps its functional budget.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "crd*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "egr*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ing0_header[15]", "ing0_header[16]", "ing0_header[17]", "ing0_header[18]", "ing0_header[19]", "ing0_header[20]", "ing0_header[21]", "ing0_header[22]", "ing0_header[23]", "ing0_header[24]", "ing0_header[25]", "ing0_header[26]", "ing0_header[27]", "ing0_header[28]", "ing0_header[29]", "ing0_header[30]", "ing0_header[31]", "ing1_header[15]", "ing1_header[16]", "ing1_header[17]", "ing1_header[18]", "ing1_header[19]", "ing1_header[20]", "ing1_header[21]", "ing1_header[22]", "ing1_header[23]", "ing1_header[24]", "ing1_header[25]", "ing1_header[26]", "ing1_header[27]", "ing1_header[28]", "ing1_header[29]", "ing1_header[30]", "ing1_header[31]", "ing2_header[15]", "ing2_header[16]", "ing2_header[17]", "ing2_header[18]", "ing2_header[19]", "ing2_header[20]", "ing2_header[21]", "ing2_header[22]", "ing2_header[23]", "ing2_header[24]", "ing2_header[25]", "ing2_header[26]", "ing2_header[27]", "ing2_header[28]", "ing2_header[29]", "ing2_header[30]", "ing2_header[31]", "ing3_header[15]", "ing3_header[16]", "ing3_header[17]", "ing3_header[18]", "ing3_header[19]", "ing3_header[20]", "ing3_header[21]", "ing3_header[22]", "ing3_header[23]", "ing3_header[24]", "ing3_header[25]", "ing3_header[26]", "ing3_header[27]", "ing3_header[28]", "ing3_header[29]", "ing3_header[30]", "ing3_header[31]"]
reason = "header bits 31 to 15 of every ingress link are reserved, sent as zero and ignored (the interface specification, section Ingress links)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nolina_rde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nolina_rde_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, so only the layout has the chains; each scan output then comes from the last core flop of its chain"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized by three flops in the core and the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_link.cross_req*"]
reason = "the ring side raises the request and holds it until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_link.cross_write*", "u_ring_node.u_link.cross_target*", "u_ring_node.u_link.cross_addr*", "u_ring_node.u_link.cross_data*"]
reason = "request fields, held from before the request rises until the acknowledge returns, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_core.cross_ack*"]
reason = "the core side raises the acknowledge once the access is done and drops it after the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core.cross_status*", "u_ring_node.u_core.cross_rdata*"]
reason = "response fields, held from before the acknowledge rises until the next request, and taken by the ring side only on the synchronized acknowledge"
