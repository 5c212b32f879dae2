# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional operation holds scan_en low, which selects every scan mux's data input and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The exponent tables have a typical view only, so they take a wider derate.
set exp_tables [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
set_timing_derate -cell_delay -early 0.90 $exp_tables
set_timing_derate -cell_delay -late 1.10 $exp_tables

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# ingress links and credits
set_input_delay {*}$core_edge -max 500 [get_ports ing*]
set_input_delay {*}$core_edge -min 0 [get_ports ing*]
set_output_delay {*}$core_edge -max 550 [get_ports crd*]
set_output_delay {*}$core_edge -min 0 [get_ports crd*]

# egress links
set_output_delay {*}$core_edge -max 450 [get_ports egr*]
set_output_delay {*}$core_edge -min 0 [get_ports egr*]

# register ring
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out*]

# scan chains 0 to 7 on the core clock, chain 8 on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 500 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 500 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both resets are asynchronous and enter three-flop synchronizers in the core and the ring domain. Their wires are bounded to 1000 ps, and hold is dropped because the synchronizers resolve any arrival.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# RING AND CORE HANDSHAKE
# The request and acknowledge cross through three-flop synchronizers, and the held fields are sampled only once the synchronized request or acknowledge is seen, two cycles later at least. A bound of 1000 ps on every wire between the domains keeps them well inside that window, and hold is dropped because the fields are stable when sampled.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge and the response fields in the other direction, bounded and released alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
