# The router prices power from the workload's port activity in every step
# that places or repairs, and gives setup slack beyond the target for area
# and power. The test ends with each session, so each step's hook reads it.
if {[info exists ::env(POWER_VCD)] && $::env(POWER_VCD) ne ""} {
  set_power_test -input_vcd $::env(POWER_VCD)
  set_opt_config -spend_slack 1
}
