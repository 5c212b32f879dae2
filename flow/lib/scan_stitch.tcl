source [file join [file dirname [info script]] common.tcl]
open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set band [ord::microns_to_dbu 5.0]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through bands of rows, upward or downward.
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along [$flop getName] $flop]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

proc add_buffer {name input output x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_buffer] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} { lappend flops $inst }
}
if {![llength $flops]} { error "no scan flops to stitch" }

# CHAINS
# The flops are parted by x, one share for each chain, and the westmost share goes to the chain
# whose scan input lies furthest west. Each chain runs north through the half of its share
# nearer its ports and back south through the other half.
set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [centre $flop] 0] $flop }]] { lindex $entry 1 }]
set share [expr {([llength $by_x] + $scan_chains - 1) / $scan_chains}]
set chains {}
for {set j 0} {$j < $scan_chains} {incr j} {
  set port [$block findBTerm "scan_in\[$j\]"]
  lappend chains [list [lindex [$port getFirstPinLocation] 1] $j]
}
set chains [lmap entry [lsort -integer -index 0 $chains] { lindex $entry 1 }]

set report [open $reports/scan_chains.rpt w]
set start 0
foreach j $chains {
  set group [lrange $by_x $start [expr {$start + $share - 1}]]
  incr start $share
  set half [expr {[llength $group] / 2}]
  set ports_west [expr {[lindex [[$block findBTerm "scan_in\[$j\]"] getFirstPinLocation] 1] <= [lindex [centre [lindex $group $half]] 0]}]
  set first [lrange $group 0 [expr {$half - 1}]]
  set second [lrange $group $half end]
  if {!$ports_west} { lassign [list $second $first] first second }
  set order [concat [serpentine $first $band 1] [serpentine $second $band 0]]

  # scan_in -> SI ... QN -> SI ... QN -> scan_out
  set in_net [port_net "scan_in\[$j\]"]
  set head [odb::dbNet_create $block scan_head_$j]
  lassign [[$block findBTerm "scan_in\[$j\]"] getFirstPinLocation] ok x y
  add_buffer scan_in_buffer_$j $in_net $head $x $y
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_[$flop getName]]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low; its tie cells give way to the chain's last output.
  set out_net [port_net "scan_out\[$j\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  lassign [[$block findBTerm "scan_out\[$j\]"] getFirstPinLocation] ok x y
  add_buffer scan_out_buffer_$j $previous $out_net $x $y

  # Each SDFH stage stores and passes on the complement, so a chain of odd length inverts.
  puts $report "chain $j: [llength $order] flops, [expr {[llength $order] % 2 ? "inverting" : "non-inverting"}], first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}
close $report
puts [exec cat $reports/scan_chains.rpt]

set_routing_layers -signal $routing_layers
estimate_parasitics -placement
report_stage scan_stitch
save_stage
write_verilog -remove_cells [list $tap_master] [file rootname $::env(FLOW_OUT)].v
