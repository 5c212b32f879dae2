source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_liberties
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Die, macros and pins are the level's own.
source $level_dir/floorplan.tcl

report_design_area > $reports/floorplan.area.rpt
save_stage
