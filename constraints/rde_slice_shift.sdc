# Times in ps, capacitances in fF.

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Shift mode: the scan enable is held high, so every flop loads its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# The budgets of the functional mode hold in shift too (their derivation is in the functional
# constraints). Only scan_in and scan_out carry data here, but every port keeps its budget.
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
