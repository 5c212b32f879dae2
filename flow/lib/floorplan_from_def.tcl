source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_liberties
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# DIE, MACROS AND PINS
# Die, rows, tracks, macro places and pins all come from an earlier floorplan of the level, so
# that a later revision keeps them. Cells of the earlier netlist that this one lacks are skipped.
read_def -floorplan_initialize $::env(FLOW_FLOORPLAN)

# The reader skips what it cannot match with a warning only, so a macro or pin left without a
# place stops the stage here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$inst isFixed]} { error "macro [$inst getName] has no place in $::env(FLOW_FLOORPLAN)" }
}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { error "port [$port getName] has no pin in $::env(FLOW_FLOORPLAN)" }
}

report_design_area > $reports/floorplan.area.rpt
save_stage
