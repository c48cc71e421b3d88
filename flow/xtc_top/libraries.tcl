set platform $::env(FLOW_HOME)/platforms/asap7
set corners $::env(CORNERS)
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  set code [dict get {slow SS fast FF typical TT} $corner]
  foreach flavour $::env(ASAP7_USE_VT) {
    set tag [string map {VT {}} $flavour]
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_$group${tag}VT_${code}_nldm_$date.lib.gz
    }
  }
  if {[info exists ::env(TILE_VIEWS)]} {
    read_liberty {*}$corner_option $::env(TILE_VIEWS)/xtc_tile_$corner.lib
  }
}
