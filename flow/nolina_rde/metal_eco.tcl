source [file join [file dirname [info script]] .. lib common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

# REFUSED CONTRIB WRITES IN METAL
# A CONTRIB write whose bits [6:0] are 0 or above 64 is taken by the ring node's core half with
# target 5 or 7, so that the register block writes nothing, starts no slice access and answers at
# once, and its status bit 0 is set. The test reads the request fields that the ring half holds
# across the whole access, so the new logic lies on the crossing into the core, which has most of
# a cycle to spare, and the register block's paths are left as they were. The gates are free
# spares near the ring node. Only their pins and the nets below change, so every cell keeps its
# place and size and only wires and vias are redone.

# REGISTERS
# Every register drives its complement (QN), which is what the gates take.
proc find_register {name} {
  set prefix "u_ring_node.$name\$"
  set insts [lmap inst [$::block getInsts] {
    # Bus bits carry escaped brackets in the database.
    if {![[$inst getMaster] isSequential] || [string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
    set inst
  }]
  if {[llength $insts] != 1} { error "expected one register u_ring_node.$name, found [llength $insts]" }
  return [lindex $insts 0]
}
proc register_output {name} {
  set net [[[find_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} { error "u_ring_node.$name drives no net" }
  return $net
}
foreach bit {0 1 2 3 4 5 6} { set data_n($bit) [register_output "u_link.cross_data\[$bit\]"] }
foreach bit {0 1 2 3 4 5 6 7} { set addr_n($bit) [register_output "u_link.cross_addr\[$bit\]"] }
foreach bit {0 1 2} { set target_n($bit) [register_output "u_link.cross_target\[$bit\]"] }
set write_n [register_output u_link.cross_write]

# SPARES
# A spare is free while every input is on its group's tie net and its output is open. Each gate
# takes the free spare of its kind nearest the drivers of its inputs, so that the new logic
# follows its own path.
proc is_free {inst} {
  set group [lindex [split [$inst getName] _] 1]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {![$iterm isClocked]} {
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_tie_low"} { return 0 }
    }
  }
  return 1
}

proc driver_centre {nets} {
  set sum_x 0
  set sum_y 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "[$net getName] has no driver" }
    lassign [[$driver getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]
}

set used {}
proc take_spare {kind centre} {
  lassign $centre centre_x centre_y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g\[0-9\]+_$kind\[0-9\]*\$" $name] || $name in $::used || ![is_free $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free spare of kind $kind is left" }
  lappend ::used [$best getName]
  return $best
}

# GATES
# Each gate takes a free spare, moves its inputs from the tie to the nets given and drives a new
# net. The table in the specification (section Metal-only change) lists the same gates.
set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }
proc gate {kind output inputs} {
  set inst [take_spare $kind [driver_centre [lsort -unique [dict values $inputs]]]]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $::block $output]
  foreach {pin input} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $input
    touch $input
  }
  [$inst findITerm Y] connect $net
  touch $net
  $inst setDoNotTouch 1
  puts "metal_eco: [$inst getName] ([[$inst getMaster] getName]) drives $output"
  return $net
}

global_route -start_incremental

# Bits [5:0] all zero, then the value outside 1 to 64: zero with bit 6 low, or above 64 with it high.
set w01 [gate nand contrib_w01_n [list A $data_n(0) B $data_n(1)]]
set w23 [gate nand contrib_w23_n [list A $data_n(2) B $data_n(3)]]
set w45 [gate nand contrib_w45_n [list A $data_n(4) B $data_n(5)]]
set w03 [gate nor contrib_w0123_zero [list A $w01 B $w23]]
set w45z [gate inv contrib_w45_zero [list A $w45]]
set low_n [gate nand contrib_low_zero_n [list A $w03 B $w45z]]
set bad [gate xor contrib_value_bad [list A $data_n(6) B $low_n]]

# Address 0x00, a target from 0 to 4 and a write
set a01 [gate nand contrib_a01_n [list A $addr_n(0) B $addr_n(1)]]
set a23 [gate nand contrib_a23_n [list A $addr_n(2) B $addr_n(3)]]
set a45 [gate nand contrib_a45_n [list A $addr_n(4) B $addr_n(5)]]
set a67 [gate nand contrib_a67_n [list A $addr_n(6) B $addr_n(7)]]
set a03 [gate nor contrib_a0123_zero [list A $a01 B $a23]]
set a47 [gate nor contrib_a4567_zero [list A $a45 B $a67]]
set address_n [gate nand contrib_address_n [list A $a03 B $a47]]
set target_bad [gate aoi22 contrib_target_n [list A1 $target_n(1) A2 $target_n(0) B1 $target_n(2) B2 $target_n(2)]]
set write_ok [gate nor contrib_write_target [list A $write_n B $target_bad]]
set write_ok_n [gate inv contrib_write_target_n [list A $write_ok]]
set request_ok [gate nor contrib_request [list A $write_ok_n B $address_n]]
set refused_n [gate nand contrib_refused_n [list A $bad B $request_ok]]
set refused [gate inv contrib_refused [list A $refused_n]]

# TARGET CAPTURE
# Target bits 2 and 0 are taken as one when the write is refused. Only the capture path of each
# request register changes: its multiplexer's pin that reads the ring half's target bit, directly
# or through buffers and inverters, moves to the forced bit of the same polarity.
proc trace_back {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list NULL 0] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} { return [list $inst $inversions] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return [list NULL 0] }
    if {[string match INV* $master]} { incr inversions }
    set net [[lindex [lmap term [$inst getITerms] { if {![$term isInputSignal]} continue; set term }] 0] getNet]
  }
}
foreach bit {2 0} {
  set source [find_register "u_link.cross_target\[$bit\]"]
  set capture [[[find_register "u_core.req_target\[$bit\]"] findITerm D] getNet]
  set mux [[$capture getFirstOutput] getInst]
  set pins [lmap iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [trace_back [$iterm getNet]] found inversions
    if {$found ne $source} continue
    list $iterm $inversions
  }]
  if {[llength $pins] != 1} { error "[$mux getName] has [llength $pins] pins that read target bit $bit" }
  lassign [lindex $pins 0] pin inversions
  # The QN net holds the complement, so an even count of inverters means the pin reads it.
  if {$inversions % 2 == 0} {
    set target [gate inv contrib_target${bit} [list A $target_n($bit)]]
    set forced [gate nor contrib_take_target${bit}_n [list A $target B $refused]]
  } else {
    set forced [gate nand contrib_take_target${bit} [list A $target_n($bit) B $refused_n]]
  }
  touch [$pin getNet]
  $pin disconnect
  $pin connect $forced
  puts "metal_eco: [$mux getName] ([[$mux getMaster] getName]/[[$pin getMTerm] getName]) takes [$forced getName]"
}

# STATUS BIT 0
# The tie on the response's status bit 0 gives way to the refusal. The register is loaded only
# with a response, while the ring half still holds the request.
set status_d [[find_register "u_core.cross_status\[0\]"] findITerm D]
set status_tie [[$status_d getNet] getFirstOutput]
if {$status_tie eq "NULL" || ![string match TIELO* [[[$status_tie getInst] getMaster] getName]]} {
  error "status bit 0 is not tied low"
}
touch [$status_d getNet]
$status_d disconnect
$status_d connect $refused
puts "metal_eco: [llength $used] spares used: [join $used {, }]"

# ROUTING
# Only the nets whose pins changed lose their wires.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal_eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/metal_eco.congestion.rpt

lassign [split $routing_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/metal_eco.drc.rpt -verbose 1
check_antennas -report_file $reports/metal_eco.antenna.rpt
global_connect
write_db $::env(FLOW_OUT)

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $reports/metal_eco.spef
read_spef $reports/metal_eco.spef
read_constraints
set_propagated_clock [all_clocks]
report_stage metal_eco
puts "metal_eco: setup [worst_slack -max] hold [worst_slack -min]"
