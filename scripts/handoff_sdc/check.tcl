source [file join [file dirname [info script]] .. .. flow lib common.tcl]
foreach name {FLOW_NETLIST FLOW_SPEF FLOW_SDC} {
  if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}

# NETLIST AND LIBERTY
read_liberties {slow fast}
read_verilog $::env(FLOW_NETLIST)
link_design $design

# HAND-OFF SDC
# Whatever the timer prints between the two marks fails the check.
puts "HANDOFF SDC BEGIN"
read_sdc $::env(FLOW_SDC)
puts "HANDOFF SDC END"
read_spef $::env(FLOW_SPEF)

# SIGN-OFF PROCEDURES
set loaded [concat [info procs ::at_mean_arrival] [info procs ::mean_clock_arrival] [namespace children :: ::clock_arrival]]
puts "HANDOFF SIGN-OFF PROCEDURES [expr {[llength $loaded] ? $loaded : "none"}]"

# SLACK
foreach corner {slow fast} {
  puts [format "HANDOFF %s setup %.4f hold %.4f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts "HANDOFF DONE"
