# Hold repair on the routed top. The flow repairs hold at global route on
# estimated wires, and the extracted wires leave a few port paths short of
# their margin at FF, so they are mended here on the routed database, and
# only the nets that the repair changed are routed again.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DB_IN)
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] wire_rc.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# routed wires, by the same extraction as the final report
proc read_routed_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The constraints come after the wires, because the port reference is
# picked by clock arrival on them.
remove_fillers
read_routed_wires $::env(ECO_DIR)/before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set margin $::env(ECO_HOLD_MARGIN)
puts [format "before: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Cells in place are locked, so the legaliser moves only the new buffers.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement

set added {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  } elseif {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "hold buffers added: [llength $added]"

# The repair takes the wires off every net that it changes, and the
# incremental route and the detailed router wire them again.
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(DB_OUT)

remove_fillers
read_routed_wires $::env(ECO_DIR)/after.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "after: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
set markers [llength [regexp -all -inline -line {^violation type} [read [open $::env(ECO_DIR)/eco_drc.rpt]]]]
puts "router markers after the ECO: $markers"
if {$markers > 0} {
  puts "FAIL: router markers after the ECO"
  exit 1
}
if {$hold < 0 || $setup < 0} {
  puts "FAIL: slack below zero after the ECO"
  exit 1
}
