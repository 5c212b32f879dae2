# OUTLINE
# Slices stand two by two north of the strip, with the channel between columns and rows.
set db [ord::get_db]
set slice [$db findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set die_width [expr {$west_margin + 2 * $slice_width + $slice_channel + $east_margin}]
set die_height [expr {$strip_height + 2 * $slice_height + $slice_channel + $north_margin}]
set ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$ratio > $max_outline_ratio} { error "outline $die_width x $die_height has a ratio of $ratio" }
puts "outline: $die_width x $die_height um, ratio [format %.3f $ratio]"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set row_height [ord::dbu_to_microns [$row_site getHeight]]

# Macro corners go on the row and site grid, so rows beside them start on a whole site.
proc snap_x {x} { expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width} }
proc snap_y {y} { expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height} }
proc snap_y_below {y} { expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height} }

# Places a macro, then steps it by whole sites or rows until its signal pins lie on the tracks
# of their layer, which the router needs to reach them.
proc place_on_tracks {name x y orientation step_x step_y} {
  set inst [$::block findInst $name]
  set term ""
  foreach candidate [$inst getITerms] {
    if {[[$candidate getMTerm] getSigType] ni {POWER GROUND}} { set term $candidate; break }
  }
  set shape [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$::block findTrackGrid $layer]
  lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count pitch
  for {set tries 0} {$tries < 16} {incr tries} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lassign [$term getAvgXY] found pin_x pin_y
    if {(($horizontal ? $pin_y : $pin_x) - $origin) % $pitch == 0} { return [list $x $y] }
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
  error "$name finds no place with its pins on the [$layer getName] tracks"
}

# SLICES
# u_slice0 south-west, u_slice1 south-east, u_slice2 north-west, u_slice3 north-east. East
# slices are mirrored about the vertical axis, so every slice keeps its inputs on the south edge
# and its egress on the north edge.
set west_x [snap_x $west_margin]
set east_x [snap_x [expr {$west_margin + $slice_width + $slice_channel}]]
set south_y [snap_y $strip_height]
# The north row snaps down onto the rows, so that the channel between the rows never passes
# its 12 um.
set north_y [snap_y_below [expr {$south_y + $slice_height + $slice_channel}]]
set slice_places [list \
  u_slice0 $west_x $south_y R0 \
  u_slice1 $east_x $south_y MY \
  u_slice2 $west_x $north_y R0 \
  u_slice3 $east_x $north_y MY]
set slices [lmap cell [get_cells -hierarchical -filter "ref_name == $slice_master"] { get_full_name $cell }]
if {[llength $slices] != 4} { error "expected four $slice_master instances, found [llength $slices]" }
# Slices step towards the vertical channel, so that it never widens.
foreach {name x y orientation} $slice_places {
  if {$name ni $slices} { error "no slice named $name" }
  set step [expr {$x == $west_x ? $site_width : -$site_width}]
  place_on_tracks $name $x $y $orientation $step 0
}

# EXPONENT TABLES
# Each table stands at one end of the strip, its top one halo below the south slices, with its
# pins facing the middle. The table that serves parity 0 goes west.
set table [$db findMaster $table_master]
set table_width [ord::dbu_to_microns [$table getWidth]]
set table_height [ord::dbu_to_microns [$table getHeight]]
set tables [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $table_master"] { get_full_name $cell }]]
if {[llength $tables] != 2} { error "expected two $table_master instances, found [llength $tables]" }
set table_y [expr {[snap_y [expr {$south_y - $macro_halo - $table_height}]] - $row_height}]
place_on_tracks [lindex $tables 0] $west_x $table_y MY 0 -$row_height
place_on_tracks [lindex $tables 1] [snap_x [expr {$die_width - $east_margin - $table_width}]] $table_y R0 0 -$row_height

# CHANNELS AND MARGINS
# A soft blockage north of the strip keeps the global placer's logic out of the channels and
# margins. Buffers of the clock tree and of repair may still be legalized there.
set blockage [odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu [expr {$south_y - $macro_halo}]] \
  [$core xMax] [$core yMax]]
$blockage setSoft

# PINS
# Each ingress link with its credit takes a quarter of the south edge, link 0 westmost. Egress
# leaves on the north edge above the column of its slice. Ring, clocks, resets and scan enter on
# the west edge, beside the strip, except core_clk, which enters at the height of the horizontal
# channel where the clock tree starts. The block is released, so every signal pin keeps the
# place and shape that release 1.2 gave it, from the generated list.
source $level_dir/pins.tcl
