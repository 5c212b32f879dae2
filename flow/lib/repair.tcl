source [file join [file dirname [info script]] common.tcl]
open_stage
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# PORTS AND NETS
buffer_ports

# A level may give some inputs a delay cell as their port buffer, where each input needs one for hold.
if {[info exists port_delay_inputs]} {
  set delay_master [[ord::get_db] findMaster $port_delay_cell]
  set delay_buffers {}
  foreach port [get_ports $port_delay_inputs] {
    if {[get_property $port direction] ne "input"} continue
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set buffers [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
      error "[get_full_name $port] has no lone port buffer: [lmap inst $buffers { list [$inst getName] [[$inst getMaster] getName] }]"
    }
    [lindex $buffers 0] swapMaster $delay_master
    lappend delay_buffers [[lindex $buffers 0] getName]
  }
  puts "port buffers: [llength $delay_buffers] inputs take $port_delay_cell"
}

# Every port keeps its buffer, which the sign-off electrical check asks for between a port and
# logic.
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] kept from repair"
repair_design -max_utilization $max_utilization

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

report_stage repair
save_stage
