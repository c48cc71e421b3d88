set platform $::env(FLOW_HOME)/platforms/asap7
set code [dict get {slow SS fast FF} $::env(CORNER)]

# cells of one corner
foreach flavour $::env(ASAP7_USE_VT) {
  set tag [string map {VT {}} $flavour]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group${tag}VT_${code}_nldm_$date.lib.gz
  }
}

# Both routed netlists are read and no tile model, so that the tiles are
# timed through their own cells and wires.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design xtc_top

set ::clock_tree_built 1
set sdc_mode $::env(MODE)
source constraints/xtc_top.sdc
set_propagated_clock [all_clocks]

# parasitics of the top, then of each tile copy
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == xtc_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "flat design: [llength $tiles] tiles, corner $::env(CORNER), mode $::env(MODE)"
