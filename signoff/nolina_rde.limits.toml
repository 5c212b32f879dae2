kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "egr*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "crd*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# GOALS
[[goal]]
figure = "bench_elements_per_cycle"
min = 64.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# OUTLINE AT RTL FREEZE
# 232.224 x 346.96 um: four slices two by two with their channels, the south strip and margins.
[[goal]]
figure = "die_area_um2"
max = 80573.0
