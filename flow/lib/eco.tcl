source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
# The timer takes extracted wires only through a SPEF.
proc time_extracted {} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::reports/eco.spef
  read_spef $::reports/eco.spef
  read_constraints
  set_propagated_clock [all_clocks]
}
time_extracted
report_stage eco_before
report_worst_slack -min > $reports/eco_before.hold_wns.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco: before, setup $setup hold $hold"

# The hold repair also pads ends that meet the margin narrowly (a trial at 6 ps gave 481 buffers
# for 20 ends under it), so the stage edits nothing while both checks keep their margins.
set setup_goal [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
if {$setup >= $setup_goal && $hold >= $eco_hold_margin} {
  puts "eco: no violation, the routed database passes on"
  save_stage
  exit
}

# EDITS
# Every instance is recorded first, so that the nets of new, resized and moved cells lose their
# wires and are routed again; the router otherwise keeps stale wires to old pin places.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if {$setup < $setup_goal} { repair_timing -setup -setup_margin $setup_goal -max_utilization $max_utilization }
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# ROUTE AND FILL
lassign [split $routing_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/eco.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
write_db $::env(FLOW_OUT)

time_extracted
report_stage eco_after
report_worst_slack -min > $reports/eco_after.hold_wns.rpt
puts "eco: after, setup [worst_slack -max] hold [worst_slack -min]"
