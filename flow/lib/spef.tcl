source [file join [file dirname [info script]] common.tcl]

# One corner a session, as for the slice's views
set corner $::env(FLOW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set views $::env(FLOW_VIEWS)
file mkdir $views
read_db $::env(FLOW_IN)

# Extraction gives slightly different coupling with and without the Liberty loaded, so the
# session reads the corner's, as the views step does.
set corner_macro_libs $macro_libs
if {[info exists macro_libs_$corner]} { set corner_macro_libs [set macro_libs_$corner] }
foreach lib [concat [set libs_$corner] $corner_macro_libs] { read_liberty $lib }

set ::clock_tree_built 1
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${design}_$tag.spef
