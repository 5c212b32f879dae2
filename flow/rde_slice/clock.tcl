set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

# REGISTER FILES
# The register files stay off the tree, which would balance them against the registers. They
# are clocked from the tree's root instead, ahead of the registers that drive their pins, so
# that hold into them is met without a buffer on each of their 480 inputs.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend ram_clocks $iterm
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# REGISTER FILE BRANCH
# The clock port is driven by a small cell (the constraints' driver), so its net carries only
# the tree's root buffer and this branch's own root, both beside the pin. The branch then runs
# to a buffer at the middle of each column, and from there to one buffer at each register
# file's clock pins. One buffer for a whole column left 300 ps of slew at the pins and clocked
# them after the registers at the fast corner, which cost over a thousand hold buffers.
proc add_clock_buffer {name master input x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

set port_net [[$block findBTerm core_clk] getNet]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set branch [add_clock_buffer ram_clock_root $clock_root_buffer $port_net \
  [expr {[ord::dbu_to_microns $port_x] + 2.0}] [expr {[ord::dbu_to_microns $port_y] + 1.5}]]

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {west east} {
  set rams {}
  foreach iterm $ram_clocks {
    set inst [$iterm getInst]
    if {([[$inst getBBox] xMin] < $middle_x) == ($side eq "west") && $inst ni $rams} { lappend rams $inst }
  }
  set rams [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $rams]

  # Buffers stand just inside the halo, level with the clock pins.
  set step [expr {$macro_halo + 0.5}]
  set pin_box [[[lindex $rams 1] findITerm [lindex $macro_clock_pins 0]] getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xMin]]
  set x [expr {$side eq "west" ? $pin_x + $step : $pin_x - $step - 2.0}]
  set column [add_clock_buffer ram_clock_buffer_$side [lindex $clock_buffers end] $branch \
    $x [expr {[ord::dbu_to_microns [$pin_box yMin]] - 3.0}]]

  foreach ram $rams level {south middle north} {
    set pin_box [[$ram findITerm [lindex $macro_clock_pins 0]] getBBox]
    set net [add_clock_buffer ram_clock_buffer_${side}_$level [lindex $clock_buffers 1] $column \
      $x [ord::dbu_to_microns [$pin_box yMin]]]
    foreach pin $macro_clock_pins { [$ram findITerm $pin] connect $net }
  }
}
