include = "signoff/nolina_rde.limits.toml"
design = "design.json"

# The slice flow writes the slice's views; -D slice_views=FOLDER points at others.
[vars]
slice_views = "build/rde_slice/views"

[files]
synth = "build/nolina_rde/synth/synth.v"
def = "build/nolina_rde/6_final.def"
gds = "build/nolina_rde/6_final.gds"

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
gds = "build/rde_slice/6_final.gds"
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
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, so only the layout has the chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized by three flops in the core and the ring domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_en holds every synchronized reset inactive while shifting, so the resets reach no register in this mode"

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
