source $::env(CHECK_SETUP)

read_db $::env(CHECK_DB)
foreach lib [concat $libs_slow $macro_libs] { read_liberty $lib }
read_sdc $sdc_func
source $rc_script

# Placement estimates stand in for extraction until the level is routed.
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
if {![file size $::env(CHECK_SPEF)] || ![file size $::env(CHECK_NETLIST)]} {
  error "nothing written for $::env(CHECK_DB)"
}
puts "wrote $::env(CHECK_NETLIST) and $::env(CHECK_SPEF)"
