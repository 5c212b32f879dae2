source $::env(FLOW_SETUP)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Placement works at the slow corner alone; later stages name the fast one too. A macro with
# views at each corner (the slice at the top) is read at that corner's view.
proc read_liberties {{corners slow}} {
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set macros [expr {[info exists ::macro_libs_$corner] ? [set ::macro_libs_$corner] : $::macro_libs}]
    foreach lib [concat [set ::libs_$corner] $macros] { read_liberty {*}$option $lib }
  }
}

# The flow times the functional mode with scan_en left free, so that its tree is buffered
# and the shift paths get hold repair. Sign-off holds it in each mode by case analysis.
proc read_constraints {} {
  read_sdc $::sdc_func
  unset_case_analysis [get_ports scan_en]
  source $::rc_script
  set_dont_use $::dont_use
  if {[info exists ::hold_cells]} { unset_dont_use $::hold_cells }
}

proc open_stage {{corners slow}} {
  read_db $::env(FLOW_IN)
  read_liberties $corners
  read_constraints
  # Settings that OpenROAD's commands cannot give stand in the layout tool's own file.
  if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} { source $::env(FLOW_HOOK) }
}

# Cells added by a stage join the supply nets by the rules that the grid stage stored.
proc save_stage {} {
  global_connect
  write_db $::env(FLOW_OUT)
}

proc report_stage {name} {
  report_worst_slack -max > $::reports/$name.wns.rpt
  report_tns > $::reports/$name.tns.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $::reports/$name.paths.rpt
  report_design_area > $::reports/$name.area.rpt
}
