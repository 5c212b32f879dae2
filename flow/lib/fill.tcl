source [file join [file dirname [info script]] common.tcl]
open_stage

# Fill cells carry only the rails, so they go in after routing without touching a wire.
filler_placement $fill_cells
check_placement -verbose
save_stage
