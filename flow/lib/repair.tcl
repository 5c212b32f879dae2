source [file join [file dirname [info script]] common.tcl]
open_stage
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# PORTS AND NETS
buffer_ports
repair_design -max_utilization $max_utilization

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

report_stage repair
save_stage
