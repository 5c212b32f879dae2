source [file join [file dirname [info script]] common.tcl]
open_stage

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# FLOP SWAP
# Each plain flop is rebuilt as its scan twin under the same name; data, clock and output keep
# their nets, the scan enable joins scan_en and the scan input waits for stitching.
array set twin $scan_swap
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {![regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix] || ![info exists twin($base)]} {
    if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} continue
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin($base)$suffix] $name]
  foreach {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_net
  incr swapped
}
puts "scan swap: $swapped flops"

# CLOCK GATES
# The test enable of every clock gate follows scan_en, so that gated flops shift. The tie cells
# that held it low are removed once they drive nothing.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst $gates {
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  $enable disconnect
  $enable connect $scan_net
  if {$old eq "NULL" || $old eq $scan_net} continue
  set loads 0
  foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
  }
}
puts "scan swap: [llength $gates] clock gates on scan_en"

save_stage
