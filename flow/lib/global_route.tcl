source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# Overflow stops the stage: detailed routing starts only from a clean global route.
set guides [file rootname $::env(FLOW_OUT)].guide
global_route -guide_file $guides -congestion_iterations 100 \
  -congestion_report_file $reports/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR ON GLOBAL ROUTES
# Setup is repaired only where it fails. Resizing for slack that is already met sped up short
# paths too, and cost 393 hold buffers in the first routed run.
global_route -start_incremental
repair_design -max_utilization $max_utilization
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
}
# A margin just under zero mends only real misses. At zero or above, the repair pads every end
# that meets hold narrowly (920 in the first routed run, 388 buffers), which the ECO stage does
# better on extracted wires.
repair_timing -hold -hold_margin -0.01 -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route.congestion.rpt

estimate_parasitics -global_routing
report_stage global_route
report_worst_slack -min > $reports/global_route.hold_wns.rpt
report_checks -path_delay min -group_path_count 5 > $reports/global_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route.electrical.rpt
save_stage
