source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

lassign [split $routing_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/detail_route.drc.rpt -verbose 1
check_antennas -report_file $reports/detail_route.antenna.rpt
save_stage
