set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set skew_limit $::env(FLAT_SKEW_LIMIT)
file mkdir $reports
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} {
  if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}

# LIBRARIES
# The slice's own Liberty view is left out, so that its instances link to its netlist.
source $::env(FLAT_SLICE_SETUP)
set slice_macro_libs $macro_libs
source $::env(FLAT_TOP_SETUP)
set top_macro_libs [lsearch -all -inline -not -glob $macro_libs "*/${slice_master}_*.lib"]
foreach lib [concat [set libs_$corner] $top_macro_libs $slice_macro_libs] { read_liberty $lib }

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design $design

set slices [lsort [lmap cell [get_cells -filter "ref_name == $slice_master"] { get_full_name $cell }]]
if {[llength $slices] != 4} { error "found [llength $slices] instances of $slice_master, not 4" }

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $::slices { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the mean arrival of the tree, which needs the parasitics, and the
# SDC's loads are only timed right once the parasitics are read again after it.
set sdc [set sdc_$mode]
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} { set sdc $::env(FLAT_SDC) }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# The slice's register files have a typical view only and take the slice's wider derate here too.
set register_files [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late 1.10 $register_files

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $reports/hold.rpt

# SKEW
# Arrival at each register's clock pin, midway between early and late, over the flops of both
# levels. Macros are clocked early on purpose and clock gates are no sinks, so both are left out.
set skew_report [open $reports/skew.rpt w]
set skews {}
foreach clock {core_clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![string match {*DF*} $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e20} { error "no arrival at [get_full_name $pin]" }
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  if {[llength $arrivals] < 2} { error "found [llength $arrivals] registers on $clock" }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set spread [expr {$last - $first}]
  lappend skews $clock $spread
  puts $skew_report [format "%s: %d registers, earliest %.1f ps at %s, latest %.1f ps at %s, spread %.1f ps" \
    $clock [llength $arrivals] $first $first_pin $last $last_pin $spread]

  # Range of each level's copy, earliest first.
  set ranges {}
  foreach entry $arrivals {
    lassign $entry time pin
    set level [lindex [split $pin /] 0]
    if {$level ni $slices} { set level top }
    if {![dict exists $ranges $level]} { dict set ranges $level [list $time $time 0] }
    lassign [dict get $ranges $level] low high count
    dict set ranges $level [list $low $time [incr count]]
  }
  dict for {level range} $ranges {
    puts $skew_report [format "  %-9s %6d registers, %.1f to %.1f ps" $level [lindex $range 2] {*}[lrange $range 0 1]]
  }
}
close $skew_report

# SUMMARY
puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
foreach {clock spread} $skews {
  puts [format "SKEW %s %s %s %.1f %s" $mode $corner $clock $spread $skew_limit]
}
