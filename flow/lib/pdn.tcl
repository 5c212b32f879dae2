source [file join [file dirname [info script]] common.tcl]
open_stage

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
foreach layer $pdn_rails {
  add_pdn_stripe -grid core -layer $layer -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
}
foreach stripe $pdn_stripes {
  lassign $stripe layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
set layers [concat $pdn_rails [lmap stripe $pdn_stripes { lindex $stripe 0 }]]
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# MACRO GRIDS
# Straps over each macro cross its supply pins and join the core grid's upper stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
foreach strap $pdn_macro_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
set strap_layer [lindex [lindex $pdn_macro_straps 0] 0]
add_pdn_connect -grid macros -layers [list $macro_pin_layer $strap_layer]
add_pdn_connect -grid macros -layers [list $strap_layer [lindex [lindex $pdn_stripes end] 0]]

pdngen

# Placed so far are the macros and the taps; each must reach the grid.
set messages ""
foreach net {VDD VSS} {
  if {[catch {tee -variable text [list check_power_grid -net $net]} error]} { append text "\nERROR $error" }
  append messages $text
}
set report [open $reports/pdn.grid.rpt w]
puts $report $messages
close $report
if {[regexp -line {WARNING|ERROR} $messages]} { error "the power grid leaves supply pins unconnected, see $reports/pdn.grid.rpt" }
save_stage
