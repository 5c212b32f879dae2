source [file join [file dirname [info script]] common.tcl]
open_stage {slow fast}
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# The tree is the level's own.
source $level_dir/clock.tcl
detailed_placement

# Port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock_tree
report_clock_skew > $reports/clock_tree.skew.rpt
report_checks -path_delay min -group_path_count 5 > $reports/clock_tree.hold.rpt
report_worst_slack -min > $reports/clock_tree.hold_wns.rpt
save_stage
