source [file join [file dirname [info script]] .. lib common.tcl]
open_stage {slow fast}
set_routing_layers -signal $routing_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

proc add_clock_buffer {name master input x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_cells $name
  lappend ::trunk_nets ${name}_out
  return $output
}
set trunk_cells {}
set trunk_nets {}

# GEOMETRY
# The trunk runs in the channels between the slices: east along the horizontal channel from the
# clock pin, south down the central channel to the hub midway between the slices' clock pins,
# and from there north and south to the taps and on into the strip.
proc box_of {name} { [$::block findInst $name] getBBox }
set central_x [um [expr {([[box_of u_slice0] xMax] + [[box_of u_slice1] xMin]) / 2}]]
set channel_y [um [expr {([[box_of u_slice0] yMax] + [[box_of u_slice2] yMin]) / 2}]]
set south_pins_y [um [[box_of u_slice0] yMin]]
set north_pins_y [um [[box_of u_slice2] yMin]]
set hub_y [expr {($south_pins_y + $north_pins_y) / 2}]
set core [$block getCoreArea]
set strip_y [expr {([um [$core yMin]] + $south_pins_y) / 2}]
set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set port_y [um $port_y]

# SINKS
# The slices' root gates are the only sinks that stay on the trunk. Every other sink of the clock
# port moves to the strip's branch.
set port_net [$port getNet]
set slice_gates {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set net [[[$block findInst $slice] findITerm core_clk] getNet]
  set gate [[$net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [[[$gate findITerm CLK] getNet] getName] ne [$port_net getName]} {
    error "$slice is not driven by a root gate on the clock port"
  }
  dict set slice_gates $slice $gate
}
set strip_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] in [dict values $slice_gates]} continue
  lappend strip_loads $iterm
}
foreach iterm [$port_net getITerms] { $iterm disconnect }

# The exponent tables stay off the tree, which would balance them against the registers. They
# are hung on their own gate's output after the tree is built, ahead of the registers that
# drive their pins.
set table_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} continue
  set iterm [$inst findITerm $table_clock_pin]
  lappend table_pins $iterm [$iterm getNet]
  $iterm disconnect
}

# TRUNK
set trunk_buffer [lindex $clock_buffers end]
set tap_buffer [lindex $clock_buffers 1]
set left [expr {[um [$core xMin]] + 1.0}]
set trunk [add_clock_buffer clock_trunk_west $trunk_buffer $port_net $left $port_y]
set trunk [add_clock_buffer clock_trunk_corner $trunk_buffer $trunk $central_x $channel_y]
set hub [add_clock_buffer clock_hub $trunk_buffer $trunk $central_x $hub_y]

# TAPS
# One buffer on each side of the hub feeds a pair of slices; a leaf buffer beside each root gate
# drives it alone.
set gap [expr {$macro_halo + 0.6}]
set taps [dict create \
  north [add_clock_buffer clock_tap_north $trunk_buffer $hub $central_x [expr {$channel_y - 1.0}]] \
  south [add_clock_buffer clock_tap_south $trunk_buffer $hub $central_x [expr {$south_pins_y - $gap}]]]
dict for {slice gate} $slice_gates {
  set side [expr {$slice in {u_slice0 u_slice1} ? "south" : "north"}]
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  set leaf [add_clock_buffer clock_leaf_$slice $tap_buffer [dict get $taps $side] [expr {[um $x] - 2.0}] [um $y]]
  [$gate findITerm CLK] connect $leaf
}

# STRIP
set strip [add_clock_buffer clock_strip_root $trunk_buffer $hub $central_x $strip_y]
foreach iterm $strip_loads { $iterm connect $strip }

# TREES
# The trunk and the slices' gated nets are kept, and the tree builder works below the strip's
# root and on the ring clock. Built net by net (-clk_nets), the gated branches were not balanced
# against the strip's own registers, which then lay over 600 ps apart.
set_dont_touch [get_cells [lsearch -all -inline -not $trunk_cells clock_strip_root]]
set_dont_touch [get_nets [concat [lsearch -all -inline -not $trunk_nets clock_strip_root_out] \
  [lmap gate [dict values $slice_gates] { [[$gate findITerm GCLK] getNet] getName }]]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# The tree builder puts a root buffer of its own between the port and the trunk's first buffer,
# which added 38 ps to every register. It is taken out again.
set trunk_input [[$block findInst clock_trunk_west] findITerm A]
set root_net [$trunk_input getNet]
if {[$root_net getName] ne [$port_net getName]} {
  set root [[$root_net getFirstOutput] getInst]
  if {[llength [$root_net getITerms]] != 2 || [[[$root findITerm A] getNet] getName] ne [$port_net getName]} {
    error "the trunk is fed by [$root getName], which is not a lone buffer on the clock port"
  }
  unset_dont_touch [get_cells clock_trunk_west]
  $trunk_input disconnect
  $trunk_input connect $port_net
  set_dont_touch [get_cells clock_trunk_west]
  puts "removed the root buffer [$root getName] ahead of the trunk"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}

# TABLE BRANCH
# A root buffer beside the tables' gate feeds one buffer at each table's clock pin, so the tables
# see the gate's output long before the registers at the leaves of its tree.
set table_nets [lsort -unique [lmap {iterm net} $table_pins { set net }]]
if {[llength $table_nets] != 1} { error "the tables are clocked from [llength $table_nets] nets" }
set table_gate [[[lindex $table_nets 0] getFirstOutput] getInst]
lassign [[$table_gate findITerm GCLK] getAvgXY] found x y
set table_root [add_clock_buffer clock_table_root $trunk_buffer [lindex $table_nets 0] [um $x] [expr {[um $y] + 0.5}]]
foreach {iterm net} $table_pins {
  lassign [$iterm getAvgXY] found x y
  set side [expr {[um $x] < $central_x ? 1.0 : -1.0}]
  set name clock_table_[[$iterm getInst] getName]
  $iterm connect [add_clock_buffer [string map {. _} $name] $tap_buffer $table_root \
    [expr {[um $x] + $side * ($macro_halo + 0.6)}] [um $y]]
}

# LATENCY ACROSS THE LEVELS
# A slice's registers are clocked at the arrival at its pin plus its own insertion delay, which
# its timing view gives as the clock tree paths of core_clk. The strip's registers must meet them
# there, so delay buffers go ahead of the strip's root, or ahead of the slices' leaves when the
# strip comes later.
proc slice_insertion {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set library [read [set file [open $::slice_views/rde_slice_$tag.lib]]][close $file]
  set pin [string first {pin("core_clk")} $library]
  if {$pin < 0} { error "no core_clk in the slice's $tag view" }
  set text [string range $library $pin end]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\((\\w+)\\)\[^\"\]*values\\(\"(\[^\"\]*)\"" $text -> template values]} {
      error "no $kind for core_clk in the slice's $tag view"
    }
    if {![regexp "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]*)\"" $library -> slews]} {
      error "no template $template in the slice's $tag view"
    }
    # The root gate beside the pin gives it about 20 ps of slew.
    set slews [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < 20} {incr index} {}
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {(20.0 - $low) / ($high - $low)}]
    lappend times [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

set registers [lmap pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {![string match {SDF*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set pin
}]
proc strip_mean {corner} {
  set sum 0.0
  foreach pin $::registers { set sum [expr {$sum + [arrival $pin $corner]}] }
  expr {$sum / [llength $::registers]}
}
proc slice_mean {corner} {
  set sum 0.0
  foreach slice [dict keys $::slice_gates] { set sum [expr {$sum + [arrival [get_pins $slice/core_clk] $corner]}] }
  expr {$sum / [dict size $::slice_gates] + [slice_insertion $corner]}
}
proc gap {} {
  estimate_parasitics -placement
  expr {[slice_mean slow] - [strip_mean slow]}
}

set clock_delay_buffer BUFx4_ASAP7_75t_R
proc add_delay {gap} {
  if {$gap > 0} {
    set names [list clock_strip_root]
  } else {
    set names [lmap slice [dict keys $::slice_gates] { set name clock_leaf_$slice }]
  }
  foreach name $names {
    lassign [[[$::block findInst $name] findITerm A] getAvgXY] found x y
    set delay clock_delay_[incr ::delays]
    insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $name/A] \
      -location [list [um $x] [expr {[um $y] + 0.3}]] -buffer_name $delay -net_name ${delay}_net
  }
}

unset_dont_touch [get_cells $trunk_cells]
unset_dont_touch [get_nets $trunk_nets]
set delays 0
set step 0.0
set first_gap [gap]
puts "latency: slices [format %.1f [slice_mean slow]] ps, strip [format %.1f [strip_mean slow]] ps at SS"
set gap $first_gap
if {abs($gap) > 10} {
  add_delay $gap
  set step [expr {abs($gap - [set gap [gap]])}]
  set more [expr {min(40, int(round(abs($gap) / max($step, 5.0))))}]
  for {set index 0} {$index < $more} {incr index} { add_delay $gap }
  set gap [gap]
}
# The trunk, the taps and the delays are kept from here on; the strip's tree may be repaired.
set delay_cells [lmap inst [$block getInsts] { if {![string match clock_delay_* [$inst getName]]} continue; $inst getName }]
set_dont_touch [get_cells [concat $trunk_cells $delay_cells]]
set delay_nets [lmap name $delay_cells { [[[$block findInst $name] findITerm Y] getNet] getName }]
set_dont_touch [get_nets [concat [lsearch -all -inline -not $trunk_nets clock_strip_root_out] $delay_nets]]
puts "latency: $delays delay buffers of [format %.1f $step] ps, gap now [format %.1f $gap] ps"

# REPAIR
# The trunk is fixed once legal. Left placed, it was pushed up to 68 um away when the global
# route stage legalized its repair buffers.
detailed_placement
foreach name [concat $trunk_cells $delay_cells] { [$block findInst $name] setPlacementStatus FIRM }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# BUFFER RECOVERY
# Placement repaired the whole netlist at once against a 574 ps miss, and its buffers stayed on
# paths that now meet setup by hundreds of picoseconds. Buffers with that much setup slack and
# enough hold slack come out again; design repair then restores slew and load, and setup repair
# what the removal cost.
# A buffer on a port's net stays: the sign-off electrical check wants one between each port and
# logic, and global placement's rebuffering can leave a port with a rebuffer as its only buffer.
set spare {}
foreach cell [get_cells -filter "name =~ rebuffer*"] {
  set inst [$block findInst [get_full_name $cell]]
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} { set on_port 1 }
  }
  if {$on_port} continue
  set pin [get_pins [get_full_name $cell]/Y]
  if {[get_property $pin slack_max] > $recover_setup_slack && [get_property $pin slack_min] > $recover_hold_slack} {
    lappend spare [get_full_name $cell]
  }
}
puts "buffer recovery: [llength $spare] buffers with over $recover_setup_slack ps of setup slack"
if {[llength $spare]} {
  remove_buffers {*}$spare
  repair_design -max_utilization $max_utilization
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
}

repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage clock_tree
report_clock_skew > $reports/clock_tree.skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/clock_tree.latency.rpt
set file [open $reports/clock_tree.levels.rpt w]
foreach corner {slow fast} {
  puts $file "$corner: strip registers at [format %.1f [strip_mean $corner]] ps on average"
  foreach slice [dict keys $slice_gates] {
    set pin [arrival [get_pins $slice/core_clk] $corner]
    puts $file "$corner: $slice pin at [format %.1f $pin] ps, registers at [format %.1f [expr {$pin + [slice_insertion $corner]}]] ps"
  }
}
puts $file "delay buffers: $delays, first gap [format %.1f $first_gap] ps, last [format %.1f $gap] ps at SS"
close $file
puts [exec cat $reports/clock_tree.levels.rpt]
report_checks -path_delay min -group_path_count 5 > $reports/clock_tree.hold.rpt
report_worst_slack -min > $reports/clock_tree.hold_wns.rpt
save_stage
