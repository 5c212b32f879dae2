set from_ns $::env(POWER_FROM_NS)
set to_ns $::env(POWER_TO_NS)
foreach name {POWER_TOP_NETLIST POWER_TOP_SPEF POWER_SLICE_NETLIST POWER_SLICE_SPEF POWER_VCD} {
  if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}

# LIBRARIES
source $::env(POWER_SLICE_SETUP)
set slice_macro_libs $macro_libs
source $::env(POWER_TOP_SETUP)
set top_macro_libs [lsearch -all -inline -not -glob $macro_libs "*/${slice_master}_*.lib"]
foreach lib [concat $libs_typical $top_macro_libs $slice_macro_libs] { read_liberty $lib }

# DESIGN
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_SLICE_NETLIST)
link_design $design
set slices [lsort [lmap cell [get_cells -filter "ref_name == $slice_master"] { get_full_name $cell }]]
if {[llength $slices] != 4} { error "found [llength $slices] instances of $slice_master, not 4" }
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $::env(POWER_TOP_SPEF)
foreach slice $slices { read_spef -path $slice $::env(POWER_SLICE_SPEF) }

# ACTIVITY
# The dump counts in its own time steps, which its header names.
set channel [open $::env(POWER_VCD)]
set header [read $channel 4096]
close $channel
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end} $header -> step unit]} {
  error "no timescale in the header of $::env(POWER_VCD)"
}
set per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0 us 1e-3} $unit] / $step}]
set begin [expr {round($from_ns * $per_ns)}]
set end [expr {round($to_ns * $per_ns)}]
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $begin -end_time $end $::env(POWER_VCD)

# POWER
report_power -digits 6 > $::env(POWER_REPORT)
report_power -highest_power_instances 40 -digits 6 > $::env(POWER_REPORT).instances
report_activity_annotation > $::env(POWER_REPORT).annotation
