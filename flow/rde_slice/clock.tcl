set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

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

# One buffer on the root net for each column of register files, beside their pins.
set root [[$block findBTerm core_clk] getNet]
foreach side {west east} {
  set column {}
  foreach iterm $ram_clocks {
    set box [[$iterm getInst] getBBox]
    set west [expr {[$box xMin] < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
    if {$west == ($side eq "west")} { lappend column $iterm }
  }
  set net [odb::dbNet_create $block ram_clock_$side]
  $net setSigType CLOCK
  foreach iterm $column { $iterm connect $net }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ram_clock_buffer_$side]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  set box [[[lindex $column 2] getInst] getBBox]
  set x [expr {$side eq "west" ? [$box xMax] + [ord::microns_to_dbu [expr {$macro_halo + 1}]] : [$box xMin] - [ord::microns_to_dbu [expr {$macro_halo + 2}]]}]
  $buffer setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
