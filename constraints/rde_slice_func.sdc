# Times in ps, capacitances in fF.

# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Functional mode: the scan enable is held low, so the scan data inputs of the flops are idle.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macros come with a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS
# The slice sits in the 2x2 array of the top, above the top's south strip. Its budgets come
# from the worst of the four places, counted from the mean clock arrival at the slice registers.
#
# Crossbar and register inputs (xb_*, cfg_*, rst_n) come from registers in the south strip. The
# north slices are about 120 um away, up the central channel and over the south slices on M7,
# with some 50 um more along the strip: 60 ps clock to output at SS, two repeater stages of
# 40 ps, 30 ps of wire and 100 ps of skew across the levels leave 300 ps to the top. The slice
# then has 670 ps from the pin to its input register.
#
# Outputs to the south strip (rel_*, row_done, busy, cfg_rdata) cross the same 170 um and end
# at a root clock gate (busy) or slot and ring logic: 80 ps of wire and repeaters, 250 ps of
# logic or of the slice's clock insertion ahead of the gate, and 100 ps of skew. The slice keeps
# 1000 - 30 - 450 = 520 ps.
#
# Egress leaves on the slice's north edge and runs over the north slices on M7 to the top's
# north edge, 6 um beyond them, with no room for repeaters on the way: 125 um of M7 is about
# 15 ps, the top's port buffer 30 ps, its own egress budget 450 ps and the skew 100 ps. That
# is 600 ps outside, and the egress registers keep 370 ps for clock to output and the wire.
#
# Scan data keeps the same budgets as its neighbours on the south edge.
# The shortest outside path is a register of the strip next to a south slice at FF: 40 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set south_inputs [get_ports {rst_n scan_en xb_valid xb_data[*] xb_tag[*] cfg_write cfg_read cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$outside -max 300 $south_inputs
set_input_delay {*}$outside -min 40 $south_inputs

set south_outputs [get_ports {rel_valid rel_slot[*] row_done busy cfg_rdata[*] scan_out[*]}]
set_output_delay {*}$outside -max 450 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

set north_outputs [get_ports {egr_valid egr_header[*] egr_data[*]}]
set_output_delay {*}$outside -max 600 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
