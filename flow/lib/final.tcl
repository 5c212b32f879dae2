source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]
set base [file rootname $::env(FLOW_OUT)]

# OUTPUTS
# Written ahead of extraction, which drops the router's patches from the database.
save_stage
write_def $base.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $base.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $base.spef
read_spef $base.spef
read_constraints
set_propagated_clock [all_clocks]

report_stage final
report_worst_slack -min > $reports/final.hold_wns.rpt
report_tns -min > $reports/final.hold_tns.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt
report_clock_skew > $reports/final.skew.rpt
check_antennas -report_file $reports/final.antenna.rpt
report_cell_usage > $reports/final.cells.rpt
