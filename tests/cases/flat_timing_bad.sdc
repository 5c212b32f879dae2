source constraints/nolina_rde_func.sdc

# BAD INPUT
# Two nanoseconds of uncertainty on both sides, which no path meets.
set_clock_uncertainty -setup 2000 [get_clocks core_clk]
set_clock_uncertainty -hold 2000 [get_clocks core_clk]
# Slice 0's cells three times slower on the late side, which moves its clock arrivals apart.
set_timing_derate -cell_delay -late 3.0 [get_cells u_slice0/*]
