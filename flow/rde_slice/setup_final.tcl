source [file join [file dirname [info script]] setup.tcl]

# FLOORPLAN
# The final revision keeps the base outline and adds the normalizer's rounding inside it. The
# specification, section Latency and size, budgets its utilization after clock tree and repair
# at 55%.
set utilization_bound {50 55}
