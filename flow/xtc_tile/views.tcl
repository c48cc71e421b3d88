# One corner a session, because with several loaded every view gets the slow
# clock-to-output. The constraints leave out the port drivers, which would
# otherwise be counted into every arc of the model.
set platform $::env(FLOW_HOME)/platforms/asap7
set code [dict get {slow SS fast FF typical TT} $::env(CORNER)]
foreach flavour $::env(ASAP7_USE_VT) {
  set tag [string map {VT {}} $flavour]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group${tag}VT_${code}_nldm_$date.lib.gz
  }
}
read_db $::env(DB)

set ::clock_tree_built 1
set sdc_mode view
source constraints/xtc_tile.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name xtc_tile_$::env(CORNER) $::env(VIEWS)/xtc_tile_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/xtc_tile.lef
}
