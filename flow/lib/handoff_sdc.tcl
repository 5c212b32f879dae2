source [file join [file dirname [info script]] common.tcl]
set mode $::env(FLOW_MODE)
set out $::env(FLOW_OUT)

# PROJECT SDC AFTER THE TREE
# The budgets take their reference register from the extracted wires, so the parasitics come
# first. They are read again after the SDC, since a load set after them is timed only then.
set ::clock_tree_built 1
read_db $::env(FLOW_IN)
read_liberties {slow fast}
read_spef $::env(FLOW_SPEF)
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# FLOW TIMING
set figures [open $reports/handoff_sdc_$mode.rpt w]
foreach corner {slow fast} {
  puts $figures [format "FLOW %s %s setup %.4f hold %.4f" $mode $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $figures

# UNITS
# write_sdc gives numbers in the session's units, which the first library sets, and names
# none. The file states ps and fF, so that a timer in other units warns.
with_output_to_variable units { report_units }
foreach {quantity unit} {time ps capacitance fF} {
  if {![regexp "\\m$quantity 1$unit\\M" $units]} { error "the session's $quantity unit is not $unit: $units" }
}

# HAND-OFF SDC
write_sdc -digits 6 $out.written
set file [open $out.written]
set lines [split [read $file] \n]
close $file
file delete $out.written

# write_sdc names each driving cell and library cell with the library that the session read
# first, the slow one for the drivers. A timer loaded with another corner's libraries has no
# such library, so the cells are named as in the project's SDC.
set library_cell {get_lib_cells \{[^/]+/}
set any_library "get_lib_cells \{*/"
set lines [lmap line $lines {
  if {[string match set_driving_cell* $line]} { regsub { -library \S+} $line {} line }
  regsub -all $library_cell $line $any_library line
  set line
}]

set design_line [lsearch -regexp $lines {^current_design }]
if {$design_line < 0} { error "the written SDC names no design" }
set lines [linsert $lines [expr {$design_line + 1}] "set_units -time ps -capacitance fF"]

set file [open $out.new w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $out.new $out
