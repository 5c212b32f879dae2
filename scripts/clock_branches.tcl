# Clock insertion of the top's tree branch by branch: the arrival of core_clk at each named
# buffer of the trunk, at a slice's root gate and clock pin, at the strip's root, and the mean
# over the strip's scan registers, at SS and FF from the routed database and its SPEF. Arrivals
# are nominal: the early and late arrivals are taken back through the constraints' derates
# (0.95, 1.05) and averaged. The wire of each buffer's output net and the strip's levels below
# its root come with them. A name that is missing or an arrival that can't be read stops the
# report with an error.
source [file join [file dirname [info script]] .. flow lib common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at $pin ($corner): $text"
  }
  return [expr {($early / 0.95 + $late / 1.05) / 2}]
}

proc output_wire {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  foreach pin {Y GCLK} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL"} break
  }
  set wire [[$term getNet] getWire]
  if {$wire eq "NULL"} { error "the output net of $name has no wire" }
  return [ord::dbu_to_microns [$wire getLength]]
}

set slice_pin [[$block findInst u_slice0] findITerm core_clk]
set gate [[[$slice_pin getNet] getFirstOutput] getInst]
set branches [list \
  "trunk, west buffer" clock_trunk_west/Y clock_trunk_west \
  "trunk, channel corner" clock_trunk_corner/Y clock_trunk_corner \
  "hub" clock_hub/Y clock_hub \
  "tap south" clock_tap_south/Y clock_tap_south \
  "leaf of u_slice0" clock_leaf_u_slice0/Y clock_leaf_u_slice0 \
  "root gate of u_slice0" [$gate getName]/GCLK [$gate getName] \
  "u_slice0 clock pin" u_slice0/core_clk "" \
  "strip root" clock_strip_root/Y clock_strip_root]
puts [format "CLOCK %-24s %8s %8s %8s" branch "SS (ps)" "FF (ps)" "wire"]
foreach {label pin inst} $branches {
  set line [format "CLOCK %-24s" $label]
  foreach corner {slow fast} { append line [format " %8.1f" [arrival $pin $corner]] }
  if {$inst ne ""} { append line [format " %5.0f um" [output_wire $inst]] }
  puts $line
}

# The strip's scan registers: cells between the strip's root and each register, and the mean arrival.
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $pin }
}
if {![llength $registers]} { error "no scan register on core_clk" }
set depths {}
foreach pin $registers {
  set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
  set depth 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] eq "clock_strip_root"} break
    incr depth
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    set net [$input getNet]
  }
  dict incr depths $depth
}
puts "CLOCK strip levels below its root (cells to a register, count): [lsort -integer -stride 2 $depths]"
foreach corner {slow fast} {
  set sum 0.0
  foreach pin $registers { set sum [expr {$sum + [arrival [get_full_name $pin] $corner]}] }
  puts [format "CLOCK strip registers, mean %s %.1f ps over %d" $corner [expr {$sum / [llength $registers]}] [llength $registers]]
}
