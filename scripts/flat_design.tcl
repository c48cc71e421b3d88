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

# Port budgets count from the mean clock arrival at the top's own registers
# (specification, section Timing budgets). The tiles' registers are leaf
# cells here, so the reference register is found without them.
proc port_reference {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *u_tile/* $name] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [list [expr {($early + $late) / 2}] $name $pin]
  }
  if {![llength $arrivals]} {
    error "port_reference: no register of $clock outside the tiles"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] {*}[lrange $entry 1 2]}]] 0]
  puts [format "port reference of %s: %s, %.1f ps from the mean of %d registers, %.1f ps" \
    $clock [lindex $best 1] [lindex $best 0] [llength $arrivals] $mean]
  if {[lindex $best 0] > 5.0} {
    error "port_reference: no register of $clock within 5 ps of the mean"
  }
  return [list -clock $clock -reference_pin [lindex $best 2]]
}

# parasitics of the top, then of each tile copy, ahead of the constraints,
# whose port reference is picked by clock arrival on the wires
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == xtc_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set ::clock_tree_built 1
set sdc_mode $::env(MODE)
source constraints/xtc_top.sdc
set_propagated_clock [all_clocks]
puts "flat design: [llength $tiles] tiles, corner $::env(CORNER), mode $::env(MODE)"
