source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_IN)
read_liberties
set mode $::env(FLOW_MODE)  ;# func or shift
set failed 0

proc verdict {name problems} {
  if {[llength $problems]} {
    puts "CHECK FAIL $::mode $name: [llength $problems] found"
    foreach problem [lrange $problems 0 19] { puts "  $problem" }
    incr ::failed
  } else {
    puts "CHECK PASS $::mode $name"
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# Every warning or error met while the constraints are read counts, a name that matches
# nothing (STA-0363 to STA-0366) first among them.
tee -variable messages [list read_sdc [set sdc_$mode]]
verdict constraints [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
source $rc_script

# UNCONSTRAINED ENDPOINTS
tee -variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
# An endpoint that only a set_max_delay bounds (a synchronizer's first stage behind an
# asynchronous input) is constrained.
set found {}
foreach line [split [string trim $messages] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match {Warning: There are *} $line]} continue
  # The timer's own notes (a tied pin of a hardened block in shift mode) are not endpoints.
  if {[regexp {^\[(WARNING|INFO) } $line]} continue
  set pins [get_pins -quiet $line]
  if {[llength $pins]} {
    set ends [find_timing_paths -to $pins -path_delay max]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} continue
  }
  lappend found $line
}
verdict endpoints $found

# MACROS
# Each macro is fixed, lies inside the core on the manufacturing grid with its pins on tracks,
# and overlaps no other.
proc on_tracks {layer axis} {
  if {![info exists ::tracks([$layer getName],$axis)]} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set ::tracks([$layer getName],$axis) [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  }
  return $::tracks([$layer getName],$axis)
}
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getType] }] BLOCK]
set macros [lmap entry $macros { lindex $entry 0 }]
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is not fixed ([$inst getPlacementStatus])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$grid > 0 && $value % $grid} { lappend problems "$name is off the manufacturing grid"; break }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set on_track [expr {$centre in [on_tracks $layer y]}]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set on_track [expr {$centre in [on_tracks $layer x]}]
    }
    if {!$on_track} { lappend problems "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"; break }
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} { lappend problems "no macro found" }
verdict macros $problems

# SUPPLY PINS
# Every supply pin of every instance is on a supply net of its own kind, and the grid reaches
# the pins of every macro and tap.
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
    }
  }
}
# Cells that placement may still move are taken out of this session, so that the grid is
# judged at the fixed ones (macros and taps), whose places are final.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus NONE }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {tee -variable messages [list check_power_grid -net [$net getName]]} error]} {
    lappend problems "[$net getName]: $error"
  } elseif {[regexp -all -line {WARNING|ERROR} $messages]} {
    lappend problems "[$net getName]: [lindex [split [string trim $messages] \n] 0]"
  }
}
verdict supplies $problems

if {$failed} { exit 1 }
