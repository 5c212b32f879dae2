source [file join [file dirname [info script]] common.tcl]
open_stage
set_routing_layers -signal $routing_layers

set options [list -density $place_density]
if {$place_timing_driven} { lappend options -timing_driven }
global_placement {*}$options

estimate_parasitics -placement
report_stage global_place
save_stage
