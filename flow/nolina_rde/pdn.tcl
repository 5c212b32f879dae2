source [file join [file dirname [info script]] .. lib common.tcl]
open_stage

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Where a lower layer has a cut pitch in the settings, its via arrays to the next layer use it.
proc connect_layers {grid lower upper} {
  set options {}
  if {[dict exists $::pdn_cut_pitch $lower]} { lappend options -cut_pitch [dict get $::pdn_cut_pitch $lower] }
  add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
}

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
  connect_layers core $lower $upper
}

# SLICES
# The slices' M6 supply pins join the M7 stripes that cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo [lrepeat 4 $macro_halo]
connect_layers slices M6 M7

# EXPONENT TABLES
# M5 straps over each table cross its M4 supply pins and join the M6 stripes.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $table_master \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
foreach strap $pdn_macro_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid tables -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage
