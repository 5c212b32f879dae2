source [file join [file dirname [info script]] .. lib common.tcl]
open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set band [ord::microns_to_dbu 5.0]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through bands of rows, from south to north.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$flop getName] $flop]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# The clock gate nearest a register on its clock path, or the clock port for a free register.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set through [$driver getInst]
    if {[$through findITerm GCLK] ne "NULL"} { return [$through getName] }
    set input [$through findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "[$inst getName] has no clock source"
}

# Flops behind one clock gate follow each other, so that a shift path starts and ends on the
# same branch of the tree. Across branches the shift paths met hold only with a delay cell each
# (1,230 in release-r5). The groups run from north to south, each as a serpentine.
proc by_gate {flops band} {
  set groups [dict create]
  foreach flop $flops { dict lappend groups [clock_gate $flop] $flop }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0
    foreach flop $members { incr sum [lindex [centre $flop] 1] }
    lappend keyed [list [expr {-$sum / [llength $members]}] $gate $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend order {*}[lreverse [serpentine [lindex $entry 2] $band]]
  }
  return $order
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

# The clock port behind a register, through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set through [$driver getInst]
    set clock_input [$through findITerm CLK]
    if {$clock_input eq "NULL"} { set clock_input [$through findITerm A] }
    if {$clock_input eq "NULL"} break
    set net [$clock_input getNet]
  }
  error "[$inst getName] has no clock port"
}

# The input port that drives a net, through buffers and the inverter pairs that placement adds.
proc input_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A synchronizer's first stage takes its data, through at most a few gates (its reset), from an
# asynchronous input or from a register of the other clock.
proc first_stage {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach port [$net getBTerms] {
        if {[$port getName] in $::async_inputs} { return 1 }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[$source findITerm CLK] ne "NULL" && [$source findITerm SI] ne "NULL"} {
        if {[clock_port $source] ne $domain} { return 1 }
        continue
      }
      foreach term [$source getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend next [$term getNet] }
      }
    }
    set nets $next
  }
  return 0
}

# Strings the flops from the input net to the output net. A chain never ends on a
# synchronizer's first stage, because its output would then feed more than the next stage.
proc stitch {name in_net flops out_term domain} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index] $domain]} break
  }
  if {$index < 0} { error "$name has only synchronizer stages" }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block scan_[$flop getName]]
      [$flop findITerm QN] connect $previous
    }
  }
  $out_term disconnect
  $out_term connect $previous
  set kind [expr {[llength $flops] % 2 ? "inverting" : "non-inverting"}]
  return "$name: [llength $flops] flops on $domain, $kind, first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
}

# FLOPS BY CLOCK
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  switch [clock_port $inst] {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "[$inst getName] is on an unknown clock" }
  }
}
if {![llength $core_flops] || ![llength $ring_flops]} { error "no scan flops on one of the clocks" }

# PORT BUFFERS
# A chain's last flop drives its scan output through a buffer at the pin.
proc port_buffer {index} {
  set port [$::block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} { error "no port scan_out\[$index\]" }
  # The net that the port leaves may carry the port's name, which the netlist would then give
  # to two nets. It is renamed, or removed once nothing is left on it.
  set old_net [$port getNet]
  $port disconnect
  if {$old_net ne "NULL" && [$old_net getName] eq [$port getName]} {
    if {[llength [$old_net getITerms]]} {
      $old_net rename scan_chain_$index
    } else {
      odb::dbNet_destroy $old_net
    }
  }
  set net [odb::dbNet_create $::block scan_out_net_$index]
  $port connect $net
  set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_buffer] scan_out_buffer_$index]
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# The slice output behind a net, back through the buffers and inverters that placement adds.
proc slice_output {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::slice_master} { return $driver }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# CORE CHAINS
# Chain k enters the slice chain that the RTL joins to scan_in[k], leaves it as the RTL does,
# and runs through a share of the core flops to scan_out[k]. The slice's scan inputs therefore
# see the same ports as in the RTL. The core flops are parted by x, and the shares go to the
# chains in the order of their slice outputs from west to east. Each share runs from north to
# south, towards its port.
set exits {}
foreach slice [lmap cell [get_cells -hierarchical -filter "ref_name == $slice_master"] { $block findInst [get_full_name $cell] }] {
  foreach term [$slice getITerms] {
    set pin [[$term getMTerm] getName]
    if {![string match {scan_in*} $pin]} continue
    set port [input_port [$term getNet]]
    if {$port eq ""} { error "[$slice getName]/$pin is not joined to a scan input port" }
    set out_port [string map {scan_in scan_out} $port]
    set out_net [port_net $out_port]
    set exit [slice_output $out_net]
    set slice_pin [string map {scan_in scan_out} $pin]
    if {$exit eq "NULL" || [$exit getInst] ne $slice || [[$exit getMTerm] getName] ne $slice_pin} {
      error "$out_port is not driven by [$slice getName]/$slice_pin"
    }
    lassign [$exit getAvgXY] found x y
    lappend exits [list $x $port $out_port [$slice getName]]
  }
}
set core_chains [expr {$scan_chains - 1}]
if {[llength $exits] != $core_chains} { error "found [llength $exits] slice chains for $core_chains core chains" }
set exits [lsort -integer -index 0 [lsort -dictionary -index 1 $exits]]

set by_x [lmap entry [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [centre $flop] 0] $flop }]] { lindex $entry 1 }]
set share [expr {([llength $by_x] + $core_chains - 1) / $core_chains}]
set report [open $reports/scan_chains.rpt w]
foreach entry $exits index [lsearch -all $exits *] {
  lassign $entry x port out_port slice_name
  set in_net [port_net $out_port]
  set out_term [port_buffer [string trim [string range $out_port 8 end] {[]}]]
  set group [lrange $by_x [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
  puts $report [stitch "$port through $slice_name" $in_net [by_gate $group $band] $out_term core_clk]
}

# RING CHAIN
# The ring domain has its own chain, which the RTL ends on a constant; the tie cell gives way.
set ring_port "scan_in\[$scan_ring_chain\]"
foreach iterm [[port_net "scan_out\[$scan_ring_chain\]"] getITerms] {
  if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
}
set out_term [port_buffer $scan_ring_chain]
puts $report [stitch "$ring_port to scan_out\[$scan_ring_chain\]" [port_net $ring_port] [serpentine $ring_flops $band] $out_term ring_clk]
close $report
puts [exec cat $reports/scan_chains.rpt]

report_stage scan_stitch
save_stage
write_verilog [file rootname $::env(FLOW_OUT)].v
