source [file join [file dirname [info script]] common.tcl]
open_stage
set_routing_layers -signal $routing_layers

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
report_cell_usage > $reports/detail_place.cells.rpt

# THRESHOLD MIX
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $reports/detail_place.vt.rpt w]
dict for {flavour count} $counts { puts $report [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]] }
puts $report [format "all %6d" $total]
close $report
save_stage
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells [list $tap_master] [file rootname $::env(FLOW_OUT)].v
