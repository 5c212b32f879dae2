# DIE AND CORE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# REGISTER FILES
# Rams 0 to 2 hold lanes 0 to 7 and stand against the west edge, mirrored so that their pins
# face east. Rams 3 to 5 hold lanes 8 to 15 against the east edge, pins facing west. Each
# column is flush with the core's south and north edges, so no short rows are left beside it.
set rams [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $macro_master"] { get_full_name $cell }]]
if {[llength $rams] != 6} { error "expected six $macro_master instances, found [llength $rams]" }
set master [[ord::get_db] findMaster $macro_master]
set ram_width [ord::dbu_to_microns [$master getWidth]]
set ram_height [ord::dbu_to_microns [$master getHeight]]

# Origins sit on the pitch of the pin layer's tracks, so that every macro pin is on a track.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]]
set track_ys [$tracks getGridY]
set pitch [ord::dbu_to_microns [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]]
set south [expr {ceil($core_bottom / $pitch) * $pitch}]
set north [expr {floor(($core_top - $ram_height) / $pitch) * $pitch}]
set middle [expr {round(($south + $north) / 2 / $pitch) * $pitch}]
foreach ram [lrange $rams 0 2] y [list $south $middle $north] {
  place_macro -macro_name $ram -location [list $core_left $y] -orientation MY -exact
}
foreach ram [lrange $rams 3 5] y [list $south $middle $north] {
  place_macro -macro_name $ram -location [list [expr {$core_right - $ram_width}] $y] -orientation R0 -exact
}

# PINS
# Everything but egress enters on the south edge between the columns, with the clock at its
# middle. Egress leaves on the north edge between the columns.
set inner_left [expr {$core_left + $ram_width + $macro_halo}]
set inner_right [expr {$core_right - $ram_width - $macro_halo}]
set egress [get_ports {egr_valid egr_header[*] egr_data[*]}]
set south [get_ports -filter "name != core_clk" *]
set south [lmap port $south { if {$port in $egress} continue; set port }]

place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:$inner_left-$inner_right -pin_names [lmap port $south { get_name $port }]
set_io_pin_constraint -region top:$inner_left-$inner_right -pin_names [lmap port $egress { get_name $port }]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
