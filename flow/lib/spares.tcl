source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# TRIAL POSITIONS
# The trial placement shows where the logic and its control registers will lie.
set logic {}
set control [dict create]
set keep_out_ys {}
set trial_places {}
set file [open $::env(FLOW_TRIAL)]
while {[gets $file line] >= 0} {
  lassign $line name x y is_logic
  if {$is_logic} { lappend logic [list $x $y] }
  foreach {unit patterns} $spare_control {
    if {[lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] >= 0} {
      dict lappend control $unit [list $x $y]
      break
    }
  }
  foreach pattern $spare_keep_out_registers {
    if {[string match $pattern $name]} { lappend keep_out_ys $y; break }
  }
  lappend trial_places $name $x $y
}
close $file
if {![llength $logic] || [dict size $control] != [llength $spare_control] / 2} {
  error "the trial placement holds no logic, or no registers of a control unit"
}
puts "spares: trial placement, [llength $logic] logic cells"
dict for {unit points} $control { puts "spares: [llength $points] registers in $unit" }

# KEEP-OUT
# Macro halos and soft blockages (the top's channels, which only repeaters may use) take no
# spares, nor do the rows that hold the nearest share of the ingress capture registers.
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend keep_out {*}$channels
set core [$block getCoreArea]
if {[llength $keep_out_ys]} {
  set ys [lsort -integer $keep_out_ys]
  set band_top [expr {[lindex $ys [expr {int($spare_keep_out_share * [llength $ys])}]] + $row_height}]
  lappend keep_out [list [$core xMin] [$core yMin] [$core xMax] $band_top]
  puts "spares: capture rows kept free up to [um $band_top] um"
}

# GROUP SITES
# Cover groups first: while a logic cell of the trial lies beyond the cover reach of every group,
# the lowest such cell gets a group at the centre of the uncovered logic within reach of it,
# which takes it in. The other groups go to the control units.
proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
proc within {points centre reach} {
  lassign $centre centre_x centre_y
  lmap point $points {
    lassign $point x y
    if {hypot($x - $centre_x, $y - $centre_y) > $reach} continue
    set point
  }
}
proc beyond {points centre reach} {
  lassign $centre centre_x centre_y
  lmap point $points {
    lassign $point x y
    if {hypot($x - $centre_x, $y - $centre_y) <= $reach} continue
    set point
  }
}

# Logic that the channels hold stays out of the cover, since no group may stand there.
proc outside {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return 0 }
  }
  return 1
}
set reach [dbu $spare_cover_reach]
set uncovered [lsort -integer -index 1 [lsort -integer -index 0 [lmap point $logic {
  if {![outside $point $channels]} continue
  set point
}]]]
set targets {}
while {[llength $uncovered]} {
  set target [centre_of [within $uncovered [lindex $uncovered 0] $reach]]
  lappend targets $target
  set uncovered [beyond $uncovered $target $reach]
}
set cover_groups [llength $targets]
set control_groups [expr {$spare_groups - $cover_groups}]
if {$control_groups < 0} { error "$cover_groups groups cover the logic, more than the $spare_groups planned" }

# 10 um tiles of a unit's registers
proc tile_of {point pitch} {
  lassign $point x y
  list [expr {$x / $pitch}] [expr {$y / $pitch}]
}
proc centres {points pitch} {
  set sums [dict create]
  foreach point $points {
    set tile [tile_of $point $pitch]
    lassign [expr {[dict exists $sums $tile] ? [dict get $sums $tile] : {0 0 0}}] count sum_x sum_y
    dict set sums $tile [list [incr count] [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}]]
  }
  set result [dict create]
  dict for {tile sum} $sums {
    lassign $sum count sum_x sum_y
    dict set result $tile [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $result
}

# The control units share the groups in proportion to their registers, and each spreads its
# share over its tiles in the same way.
proc largest_remainder {total weights} {
  set sum [tcl::mathop::+ 0 {*}$weights]
  set counts [lmap weight $weights { expr {int(floor(double($total) * $weight / $sum))} }]
  set order [lsort -real -decreasing -indices [lmap weight $weights count $counts {
    expr {double($total) * $weight / $sum - $count}
  }]]
  set given [tcl::mathop::+ 0 {*}$counts]
  foreach index $order {
    if {$given >= $total} break
    lset counts $index [expr {[lindex $counts $index] + 1}]
    incr given
  }
  return $counts
}

set units [dict keys $control]
set unit_groups [largest_remainder $control_groups [lmap unit $units { llength [dict get $control $unit] }]]
foreach unit $units groups $unit_groups {
  set tiles [centres [dict get $control $unit] [dbu $spare_control_pitch]]
  set counts [largest_remainder $groups [lmap {tile centre} $tiles { lindex $centre 0 }]]
  foreach {tile centre} $tiles count $counts {
    lassign $centre registers x y
    for {set copy 0} {$copy < $count} {incr copy} {
      # Copies in one tile stand two rows apart, alternately above and below its centre.
      set offset [expr {($copy + 1) / 2 * 2 * $row_height * ($copy % 2 ? 1 : -1)}]
      lappend targets [list $x [expr {$y + $offset}]]
    }
  }
  puts "spares: $groups groups at $unit"
}
puts "spares: $spare_groups groups, $cover_groups for cover and $control_groups at control registers"

# LEGAL PLACES
# A group stands in three rows, one above the other from the same site, clear of every placed
# cell and of the keep-out. Short runs also fit the narrow rows beside the macros.
set masters [dict create]
foreach {kind name} $spare_cells { dict set masters $kind [$db findMaster $name] }
set row_widths [lmap kinds $spare_rows {
  tcl::mathop::+ 0 {*}[lmap kind $kinds { [dict get $masters $kind] getWidth }]
}]

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# The site-aligned ranges of left edges where a run of the width fits in the row.
proc allowed_starts {row_y width} {
  if {![dict exists $::rows $row_y]} { return {} }
  set blocked [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
  foreach box $::keep_out {
    lassign $box left bottom right top
    if {$row_y + $::row_height > $bottom && $row_y < $top} { lappend blocked [list $left $right] }
  }
  set blocked [lsort -integer -index 0 $blocked]
  set ranges {}
  foreach segment [dict get $::rows $row_y] {
    lassign $segment row_left row_right orient
    set from $row_left
    foreach span [concat $blocked [list [list $row_right $row_right]]] {
      lassign $span left right
      set limit [expr {min($left, $row_right)}]
      set first [expr {$row_left + (($from - $row_left + $::site_width - 1) / $::site_width) * $::site_width}]
      set last [expr {$row_left + (($limit - $width - $row_left) / $::site_width) * $::site_width}]
      if {$last >= $first} { lappend ranges [list $first $last $orient] }
      if {$left >= $row_right} break
      set from [expr {max($from, $right)}]
    }
  }
  return $ranges
}

# Ranges that lie in both lists, with the orientation of each row.
proc intersect {ranges others} {
  set result {}
  foreach range $ranges {
    foreach other $others {
      set first [expr {max([lindex $range 0], [lindex $other 0])}]
      set last [expr {min([lindex $range 1], [lindex $other 1])}]
      if {$last >= $first} { lappend result [list $first $last {*}[lrange $range 2 end] [lindex $other 2]] }
    }
  }
  return $result
}

# The nearest place within reach whose rows all have room.
proc find_place {x y reach} {
  set best ""
  set best_distance 0
  set want [expr {$x - [tcl::mathfunc::max {*}$::row_widths] / 2}]
  dict for {row_y segments} $::rows {
    if {abs($row_y - $y) > $reach} continue
    set ranges [allowed_starts $row_y [lindex $::row_widths 0]]
    foreach width [lrange $::row_widths 1 end] level [lrange [lsearch -all $::row_widths *] 1 end] {
      set ranges [intersect $ranges [allowed_starts [expr {$row_y + $level * $::row_height}] $width]]
    }
    foreach range $ranges {
      lassign $range first last
      set start [expr {$first + round(double($want - $first) / $::site_width) * $::site_width}]
      set start [expr {min(max($start, $first), $last)}]
      set distance [expr {abs($start - $want) + abs($row_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $start $row_y [lrange $range 2 end]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# GROUPS
# Every input is tied low through the group's own tie cell and every output is left open. The
# flop is a clock sink from the start, so using it later adds no sink to the tree. Gates and
# ties keep their place and size through repair; the flop stays free for the tree builder.
# CLOCK NETS OF THE REGISTERS
# A group's flop joins the clock net of the nearest register of the trial placement, behind the
# same clock gate, so the tree gives it a leaf among its neighbours and it idles with them.
set registers {}
foreach {name x y} $trial_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
  set clock [lindex [lmap iterm [$inst getITerms] { if {![$iterm isClocked]} continue; set iterm }] 0]
  if {$clock eq "" || [$clock getNet] eq "NULL"} continue
  lappend registers [list $x $y [$clock getNet]]
}
if {![llength $registers]} { error "the trial placement holds no clocked register" }
proc nearest_clock {x y} {
  set best ""
  set best_distance 0
  foreach register $::registers {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set number 0
foreach target [lsort -index 1 -integer [lsort -index 0 -integer $targets]] {
  lassign $target x y
  # A target in the keep-out looks further afield.
  foreach reach [list $spare_reach [expr {2 * $spare_reach}] [expr {4 * $spare_reach}]] {
    set place [find_place $x $y [dbu $reach]]
    if {$place ne ""} break
  }
  if {$place eq ""} { error "no free place for a spare group near [um $x] [um $y]" }
  lassign $place start row_y orients
  set group [format spare_g%03d [incr number]]
  set tie_net [odb::dbNet_create $block ${group}_tie_low]
  set inputs {}
  set kept {}
  foreach kinds $spare_rows orient $orients level [lsearch -all $spare_rows *] {
    set y [expr {$row_y + $level * $row_height}]
    set left $start
    foreach kind $kinds {
      set master [dict get $masters $kind]
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      set left [expr {$left + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tie"} {
          if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
        } elseif {[$iterm isClocked]} {
          $iterm connect [nearest_clock $start $row_y]
        } elseif {[$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
      if {$kind ne "flop"} { lappend kept $inst }
    }
    dict lappend taken $y [list $start $left]
  }
  foreach iterm $inputs { $iterm connect $tie_net }
  foreach inst $kept { $inst setDoNotTouch 1 }
  $tie_net setDoNotTouch 1
}
set area 0.0
dict for {kind master} $masters { set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}] }
puts "spares: placed $number groups of [dict size $masters] cells, [format %.2f [expr {$number * $area}]] um2"

save_stage
