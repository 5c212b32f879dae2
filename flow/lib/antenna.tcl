source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# ANTENNAS ON GLOBAL ROUTES
# The kit's technology LEF states no antenna rule, so the check finds nothing to mend here; the
# stage stays so that a kit with rules gets its repair at the same point.
check_antennas -report_file $reports/antenna_global.rpt
repair_antennas -ratio_margin $antenna_margin
check_antennas -report_file $reports/antenna_repaired.rpt
save_stage
