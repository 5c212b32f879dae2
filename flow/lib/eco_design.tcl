source [file join [file dirname [info script]] common.tcl]
# ELECTRICAL ECO ON A ROUTED DATABASE
# A routed database timed with new views of its blocks can break a slew or capacitance limit on
# a net that a block drives: the block's port now has a weaker driver than the views that the
# layout was repaired with. This stage buffers such nets and routes them again; the timing ECO
# follows as its own stage.
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

extract_parasitics -ext_model_file $rcx_rules
write_spef $reports/eco_design.spef
read_spef $reports/eco_design.spef
read_constraints
set_propagated_clock [all_clocks]

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_design_before.rpt
set count [electrical_violations]
puts "eco_design: before, $count slew and capacitance violations"
if {$count == 0} {
  puts "eco_design: no violation, the routed database passes on"
  save_stage
  exit
}

# Every instance is recorded first, so that the nets of new and moved cells lose their wires and
# are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design -max_utilization $max_utilization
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
puts "eco_design: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_design.congestion.rpt

lassign [split $routing_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/eco_design.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
write_db $::env(FLOW_OUT)

# The same count on the routed result, which the timing ECO reads next.
extract_parasitics -ext_model_file $rcx_rules
write_spef $reports/eco_design.spef
read_spef $reports/eco_design.spef
report_check_types -max_slew -max_capacitance -violators > $reports/eco_design_after.rpt
puts "eco_design: after, [electrical_violations] slew and capacitance violations"
