source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would get the slow clock to output.
set corner $::env(FLOW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set views $::env(FLOW_VIEWS)
file mkdir $views
read_db $::env(FLOW_IN)
# A macro with a view at each corner (the slice at the top) is read at this corner's view.
set corner_macro_libs $macro_libs
if {[info exists macro_libs_$corner]} { set corner_macro_libs [set macro_libs_$corner] }
foreach lib [concat [set libs_$corner] $corner_macro_libs] { read_liberty $lib }

# The views are timed without the port drivers of the constraints, which a timing model would
# count into every arc; the top brings its own drivers.
set text [read [set file [open $sdc_func]]][close $file]
set sdc $views/${design}_views_$tag.sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $file

set ::clock_tree_built 1
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${design}_$tag.spef
read_spef $views/${design}_$tag.spef
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/$design.lef }
