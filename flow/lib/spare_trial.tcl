source [file join [file dirname [info script]] common.tcl]
open_stage
set block [ord::get_db_block]

# TRIAL PLACEMENT
# The placement stage's own global placement, whose positions the spare stage reads to find
# the logic and its control registers. Global placement proper starts again from the stage
# before, around the spares.
set_routing_layers -signal $routing_layers
set options [list -density $place_density]
if {$place_timing_driven} { lappend options -timing_driven }
global_placement {*}$options

set file [open $::env(FLOW_TRIAL) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || ![string match CORE* [$master getType]]} continue
  set logic [expr {![regexp {^(BUF|INV|CKINV|HB|TIE|FILLER|DECAP|TAP)} [$master getName]]}]
  lassign [$inst getLocation] x y
  puts $file [list [$inst getName] $x $y $logic]
}
close $file
save_stage
