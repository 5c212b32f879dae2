read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# FLOORPLAN ALONE
# Standard cells and the nets between them are left out: a later netlist names them otherwise,
# and the DEF reader stops at a net that names a cell it lacks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] { $iterm disconnect }
  if {![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

write_def $::env(FLOW_OUT)
