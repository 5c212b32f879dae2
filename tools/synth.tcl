source $::env(FLOW_SETUP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units, so the slow standard cells come first and the macros last.
read_liberty {*}$libs_slow {*}$macro_libs
set_dont_use $synth_dont_use
set_tie_cells -per_port -high $synth_tie_high -low $synth_tie_low
set_port_buffer $synth_port_buffer

# SOURCES
read_rtl -top $design -ignore_assertions -undefined fixed {*}$::env(SYNTH_FILES)
foreach macro $synth_blackboxes { read_rtl -blackbox $macro }

# RULES
# Registers keep their names and stay even where constant or equal to others, so that checks
# against the RTL can pair them, and a register never holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $synth_clock_gate -min_bits $synth_clock_gate_min_bits
if {[info exists synth_ungated]} { set_clock_gating -except $synth_ungated }

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_func
set_timing_derate -late $synth_late_derate -cell_delay

# BUILD
synthesize -effort $synth_effort -stages $out/stages
write_hints $out/hints

# RESULTS
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt
report_estimate > $out/estimate.rpt
write_register_record $out/registers.tsv
