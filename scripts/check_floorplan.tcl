proc fail_run {message} {
  puts "FLOORPLAN ERROR $message"
  exit 1
}

if {[catch {
  source $::env(CHECK_SETUP)
  set input $::env(CHECK_DESIGN)
  if {![file exists $input]} { error "no design at $input" }
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $input
  }
} error]} { fail_run $error }

set block [ord::get_db_block]
if {$block eq "NULL"} { fail_run "no design read" }
set misses 0
proc miss {rule text} {
  puts "FLOORPLAN MISS $rule: $text"
  incr ::misses
}
proc pass {rule text} { puts "FLOORPLAN PASS $rule: $text" }
proc um {value} { format %.3f [ord::dbu_to_microns $value] }

# LIMITS
# The routing layers come from the level's locked limits.
set limits_file signoff/$design.limits.toml
if {[catch {open $limits_file} channel]} { fail_run "cannot read $limits_file" }
set limits [read $channel]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(M\d)"} $limits -> top_layer]} { fail_run "$limits_file has no routing top_layer" }
if {![regexp -line {^top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer]} { fail_run "$limits_file has no top_supply_layer" }
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} { fail_run "unknown layer $name" }
  return $number
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
if {$die_width <= 0 || $die_height <= 0} { fail_run "the design has no die area" }
if {[$core dx] <= 0 || [$core dy] <= 0} { fail_run "the design has no rows" }
set ratio [expr {double(max($die_width, $die_height)) / min($die_width, $die_height)}]
if {$ratio > 1.5} {
  miss outline "[um $die_width] x [um $die_height] um has a ratio of [format %.3f $ratio], over 1.5"
} else {
  pass outline "[um $die_width] x [um $die_height] um, ratio [format %.3f $ratio]"
}

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst } else { lappend cells $inst }
}
if {![llength $macros]} { fail_run "the design has no macros" }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# UTILIZATION
# Standard cells with taps, and macros, over the core. Reported at every run; binding only where
# the level's settings give a bound (the slice, once its outline is frozen).
set used 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
if {[info exists utilization_bound]} {
  lassign $utilization_bound low high
  if {$utilization < $low || $utilization > $high} {
    miss utilization "[format %.1f $utilization]% lies outside $low to $high%"
  } else {
    pass utilization "[format %.1f $utilization]% within $low to $high%"
  }
} else {
  pass utilization "[format %.1f $utilization]% (reported only)"
}

# KEEP-OUTS
# No standard cell reaches into the halo around a macro.
set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} continue
    set other [$cell getBBox]
    if {[$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom} {
      lappend intruders "[$cell getName] in the halo of [$macro getName]"
    }
  }
}
if {[llength $intruders]} {
  miss keepout "[llength $intruders] cells, such as [lindex $intruders 0]"
} else {
  pass keepout "no cell within [um $halo] um of a macro"
}

# MACRO PLACES AND ORIENTATIONS
proc expect_orientation {inst orientation where} {
  if {[$inst getOrient] ne $orientation} {
    miss orientation "[$inst getName] ($where) is [$inst getOrient], not $orientation"
  } else {
    pass orientation "[$inst getName] ($where) is $orientation"
  }
}

if {$design eq "nolina_rde"} {
  set expected {
    u_slice0 {west south R0}
    u_slice1 {east south MY}
    u_slice2 {west north R0}
    u_slice3 {east north MY}
  }
  dict for {name place} $expected {
    lassign $place column row orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} { miss macros "no slice $name"; continue }
    lassign [centre $inst] x y
    set found_column [expr {$x < $die_middle_x ? "west" : "east"}]
    if {$found_column ne $column} { miss macros "$name stands $found_column, not $column" }
    expect_orientation $inst $orientation "$row-$column slice"
  }
  set rows {}
  foreach name {u_slice0 u_slice1} { lappend rows [lindex [centre [$block findInst $name]] 1] }
  foreach name {u_slice2 u_slice3} {
    if {[lindex [centre [$block findInst $name]] 1] <= [tcl::mathfunc::max {*}$rows]} { miss macros "$name is not north of u_slice0 and u_slice1" }
  }

  set tables [lmap inst $macros { if {[[$inst getMaster] getName] ne $table_master} continue; set inst }]
  if {[llength $tables] != 2} { miss macros "found [llength $tables] exponent tables, not 2" }
  foreach inst $tables {
    lassign [centre $inst] x y
    if {$x < $die_middle_x} { expect_orientation $inst MY "west table" } else { expect_orientation $inst R0 "east table" }
    if {$y > [lindex [centre [$block findInst u_slice0]] 1]} { miss macros "[$inst getName] is not in the south strip" }
  }

  # CHANNELS
  set boxes [dict create]
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} { dict set boxes $name [[$block findInst $name] getBBox] }
  set gaps [list \
    "u_slice0 to u_slice1" [expr {[[dict get $boxes u_slice1] xMin] - [[dict get $boxes u_slice0] xMax]}] \
    "u_slice2 to u_slice3" [expr {[[dict get $boxes u_slice3] xMin] - [[dict get $boxes u_slice2] xMax]}] \
    "u_slice0 to u_slice2" [expr {[[dict get $boxes u_slice2] yMin] - [[dict get $boxes u_slice0] yMax]}] \
    "u_slice1 to u_slice3" [expr {[[dict get $boxes u_slice3] yMin] - [[dict get $boxes u_slice1] yMax]}]]
  foreach {pair gap} $gaps {
    if {$gap < 0 || $gap > [ord::microns_to_dbu 12.0]} {
      miss channel "$pair is [um $gap] um, outside 0 to 12 um"
    } else {
      pass channel "$pair is [um $gap] um"
    }
  }
} else {
  # The register files stand in two columns against the west and east core edges.
  set rams [lmap inst $macros { if {[[$inst getMaster] getName] ne $macro_master} continue; set inst }]
  if {[llength $rams] != 6} { miss macros "found [llength $rams] $macro_master instances, not 6" }
  foreach side {west east} orientation {MY R0} edge [list [$core xMin] [$core xMax]] {
    set column [lmap inst $rams {
      set west [expr {[lindex [centre $inst] 0] < $die_middle_x}]
      if {$west != ($side eq "west")} continue
      set inst
    }]
    if {[llength $column] != 3} { miss macros "the $side column holds [llength $column] register files, not 3" }
    foreach inst $column {
      expect_orientation $inst $orientation "$side column"
      set box [$inst getBBox]
      set flush [expr {$side eq "west" ? [$box xMin] == $edge : [$box xMax] == $edge}]
      if {!$flush} { miss macros "[$inst getName] is not against the $side core edge" }
    }
  }
}

# PIN SIDES
proc pin_side {port} {
  set box [$port getBBox]
  set die $::die
  set reach [ord::microns_to_dbu 1.0]
  if {[$box xMin] - [$die xMin] <= $reach} { return west }
  if {[$die xMax] - [$box xMax] <= $reach} { return east }
  if {[$box yMin] - [$die yMin] <= $reach} { return south }
  if {[$die yMax] - [$box yMax] <= $reach} { return north }
  return inside
}
if {$design eq "nolina_rde"} {
  set sides {
    ing* south crd* south egr* north
    ring_* west core_clk west core_rst_n west scan_* west
  }
} else {
  set sides {egr_* north * south}
}
set wrong {}
set counted 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  if {![llength [$port getBPins]]} { lappend wrong "$name has no pin shape"; continue }
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} break
  }
  if {![string match $pattern $name]} { lappend wrong "$name has no planned side"; continue }
  set found [pin_side $port]
  if {$found ne $side} { lappend wrong "$name is on the $found edge, not $side" }
  incr counted
}
if {[llength $wrong]} {
  miss pins "[llength $wrong] ports, such as [lrange $wrong 0 4]"
} else {
  pass pins "$counted ports on their planned edges"
}

# LINK ORDER
# Ingress link 0 lies westmost and the links follow in order; each egress link lies above the
# column of its slice.
proc mean_x {pattern} {
  set xs [lmap port [$::block getBTerms] { if {![string match $pattern [$port getName]]} continue; set box [$port getBBox]; expr {([$box xMin] + [$box xMax]) / 2} }]
  if {![llength $xs]} { return "" }
  expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}
}
if {$design eq "nolina_rde"} {
  set order [lmap link {0 1 2 3} { mean_x ing${link}_* }]
  if {"" in $order || $order ne [lsort -real $order]} {
    miss pins "ingress links are not in order from west to east"
  } else {
    pass pins "ingress links 0 to 3 run from west to east"
  }
  foreach link {0 1 2 3} {
    set slice [$block findInst u_slice$link]
    if {$slice eq "NULL"} continue
    set box [$slice getBBox]
    set outside [lmap port [$block getBTerms] {
      if {![string match egr${link}_* [$port getName]]} continue
      set pin [$port getBBox]
      if {[$pin xMin] >= [$box xMin] && [$pin xMax] <= [$box xMax]} continue
      $port getName
    }]
    if {[llength $outside]} { miss pins "[llength $outside] egress pins of link $link lie beside the column of u_slice$link" }
  }
}

# ROUTING LAYERS
# Signal pins and wires stay at or below the level's top layer; only supply wires go higher.
set top_number [layer_number $top_layer]
if {![regexp {^M\d+-(M\d+)$} $routing_layers -> flow_top]} { fail_run "routing_layers is $routing_layers" }
if {[layer_number $flow_top] != $top_number} {
  miss layers "the flow routes signals to $flow_top, the limits say $top_layer"
} else {
  pass layers "the flow routes signals to $flow_top"
}
set high {}
foreach port [$block getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] ni {POWER GROUND} && [layer_number $layer] > $top_number} { lappend high "pin [$port getName] on $layer" }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {!$supply && [layer_number [$layer getName]] > $top_number} { lappend high "special wire of [$net getName] on [$layer getName]" }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $top_number} { lappend high "wire of [$net getName] on [$layer getName]"; break }
    }
  }
}
if {[llength $high]} {
  miss layers "[llength $high] signal shapes above $top_layer, such as [lindex $high 0]"
} else {
  pass layers "no signal shape above $top_layer"
}
set supply_layers [lmap stripe $pdn_stripes { lindex $stripe 0 }]
set above [lmap layer $supply_layers { if {[layer_number $layer] <= $top_number} continue; set layer }]
if {[llength $above] && [layer_number [lindex $above end]] > [layer_number $top_supply_layer]} {
  miss layers "the grid reaches [lindex $above end], over $top_supply_layer"
} elseif {$design eq "nolina_rde" && $above ne {M8 M9}} {
  miss layers "the mesh above $top_layer is on [join $above {, }], not M8 and M9"
} else {
  pass layers "supply layers [join $supply_layers {, }]"
}

# SCAN CHAINS
# Each chain is traced from its scan input through the flops' scan inputs. A chain that enters
# a slice goes on from the slice's matching scan output; the slice's own check covers its inside.
proc clock_port {inst} {
  set term [$inst findITerm CLK]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set through [$driver getInst]
    set input [$through findITerm CLK]
    if {$input eq "NULL"} { set input [$through findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
# Loads of a net that are scan inputs, through buffers and the inverters that repair may add.
proc repeater {inst} { regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] }
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin])} {
      lappend found $iterm
    } elseif {[repeater $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
# The scan output port that a net reaches, through repeaters.
proc ends_at_port {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} { return [$port getName] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater $inst]} {
      set port [ends_at_port [[$inst findITerm Y] getNet]]
      if {$port ne ""} { return $port }
    }
  }
  return ""
}
# A synchronizer's first stage takes its data, through at most a few gates (its reset), from an
# asynchronous input or from a register of the other clock.
if {![info exists async_inputs]} { set async_inputs {} }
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

set scan_misses $misses
set all_scan [lmap inst $cells { if {[$inst findITerm SI] eq "NULL"} continue; set inst }]
set seen [dict create]
set seen_blocks [dict create]
set chains 0
set chain_text {}
foreach port [lsort -dictionary [lmap port [$block getBTerms] { if {![string match scan_in* [$port getName]]} continue; $port getName }]] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} { miss scan "$port drives nothing"; continue }
  set flops {}
  set blocks {}
  set domains {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end [ends_at_port $net]
      if {$end eq "" || [llength $loads]} { miss scan "the chain from $port forks or stops after [llength $flops] flops" }
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set pin [string map {scan_in scan_out} [[[lindex $loads 0] getMTerm] getName]]
      if {[dict exists $seen_blocks [$inst getName]/$pin]} { miss scan "[$inst getName]/$pin is in two chains"; break }
      dict set seen_blocks [$inst getName]/$pin 1
      lappend blocks [$inst getName]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { miss scan "[$inst getName]/$pin ends the chain from $port with no output"; break }
      continue
    }
    if {[dict exists $seen [$inst getName]]} { miss scan "[$inst getName] is in two chains"; break }
    dict set seen [$inst getName] 1
    lappend flops $inst
    dict set domains [clock_port $inst] 1
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { miss scan "[$inst getName] ends the chain from $port with no output"; break }
  }
  incr chains
  if {[dict size $domains] > 1} { miss scan "the chain from $port crosses clocks: [dict keys $domains]" }
  if {[llength $flops] && [first_stage [lindex $flops end] [lindex [dict keys $domains] 0]]} {
    miss scan "the chain from $port ends on a synchronizer's first stage, [[lindex $flops end] getName]"
  }
  lappend chain_text "$port [llength $flops] flops[expr {[llength $blocks] ? " and [join $blocks {, }]" : ""}] to $end"
}
if {$chains != $scan_chains} {
  miss scan "found $chains chains, the settings say $scan_chains"
}
set loose [expr {[llength $all_scan] - [dict size $seen]}]
if {$loose} { miss scan "$loose scan flops are in no chain" }
if {$misses == $scan_misses} { pass scan "$chains chains: [join $chain_text {; }]" }

if {$misses} {
  puts "FLOORPLAN FAIL $misses misses"
  exit 1
}
puts "FLOORPLAN PASS"
