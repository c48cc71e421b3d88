# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again here
# before the timing repair that the stock step leaves out.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] .. common power.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
