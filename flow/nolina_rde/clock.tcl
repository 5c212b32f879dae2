source [file join [file dirname [info script]] .. lib common.tcl]
open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set gap [ord::microns_to_dbu $macro_halo]

# Walks from a clock pin back through buffers and clock gates to the clock port, and returns the
# port's name and the gates passed.
proc clock_source {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gates] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[lindex [lmap term [$inst getITerms] { if {![$term isInputSignal]} continue; set term }] 0] getNet]
    } else {
      break
    }
  }
  return [list "" $gates]
}

# ROOT GATES
# Each slice's root gate is fixed just south of the halo below the slice's clock pin, where the tree will
# drive it, so that the gated branch into the slice stays short.
foreach cell [get_cells -hierarchical -filter "ref_name == $slice_master"] {
  set slice [$block findInst [get_full_name $cell]]
  set pin [$slice findITerm core_clk]
  lassign [clock_source $pin] port gates
  if {$port ne "core_clk" || [llength $gates] != 1} {
    error "[$slice getName]/core_clk is not behind exactly one clock gate on core_clk"
  }
  set gate [lindex $gates 0]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} { error "[$slice getName]/core_clk has no pin shape" }
  set x [expr {$pin_x - [[$gate getMaster] getWidth] / 2}]
  set y [expr {[[$slice getBBox] yMin] - $gap - $row_height}]
  set row [lindex [lmap row $rows {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set row
  }] 0]
  if {$row eq ""} { error "no row under [$slice getName]'s clock pin" }
  set row_box [$row getBBox]
  set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
  $gate setOrient [$row getOrient]
  $gate setLocation $x [$row_box yMin]
  $gate setPlacementStatus FIRM
  puts "root gate [$gate getName] for [$slice getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]]"
}

# PORT REGISTERS
# Registers that take an input port or drive an output port must hang on the free clock.
set gated {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ni {D Q QN}} continue
    set clock [lindex [lmap term [$inst getITerms] { if {![$term isClocked]} continue; set term }] 0]
    if {$clock eq ""} continue
    if {[llength [lindex [clock_source $clock] 1]]} { lappend gated "[$port getName] at [$inst getName]" }
  }
}
if {[llength $gated]} { error "port registers behind a clock gate: [lrange $gated 0 9]" }
puts "port registers: none behind a clock gate"

save_stage
