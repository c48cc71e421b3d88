# Power of a placed or routed level on the workload's port activity, by the
# router's own simulation of the netlist. Typical corner, functional mode.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour $::env(ASAP7_USE_VT) {
  set tag [string map {VT {}} $flavour]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_TT_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group${tag}VT_TT_nldm_$date.lib.gz
  }
}
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(DB)
set ::clock_tree_built 1
set sdc_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
report_power_profile -input_vcd $::env(POWER_VCD)
report_power
