source [file join [file dirname [info script]] clock_balance.tcl]

# The port delays follow the mean clock arrival at the port registers, which
# is known only once the tree stands, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] .. common power.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
