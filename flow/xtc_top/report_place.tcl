set platform $::env(FLOW_HOME)/platforms/asap7

# libraries at both corners, the tiles by their models
define_corners slow fast
foreach corner {slow fast} code {SS FF} tile_lib [list $::env(TILE_LIB_SLOW) $::env(TILE_LIB_FAST)] {
  foreach flavour $::env(ASAP7_USE_VT) {
    set tag [string map {VT {}} $flavour]
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group${tag}VT_${code}_nldm_$date.lib.gz
    }
  }
  read_liberty -corner $corner $tile_lib
}
read_db $::env(DB)
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] wire_rc.tcl]
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# cells and areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set cell_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set tile_area [expr {$tile_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

file mkdir $::env(OUT)
set report [open $::env(OUT)/summary.txt w]
puts $report [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "own_cells %d" $cells]
puts $report [format "own_flops %d" $flops]
puts $report [format "own_cell_area_um2 %.1f" $cell_area]
puts $report [format "own_area_um2 %.1f" [expr {$core_area - $tile_area}]]
puts $report [format "own_utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $tile_area)}]]
puts $report [format "die_utilization_pct %.1f" [expr {100.0 * ($cell_area + $tile_area) / $core_area}]]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts $report [format "open_supply_pins %d" $open_supplies]
foreach corner {slow fast} {
  puts $report [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $report [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
close $report

# worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(OUT)/paths_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(OUT)/paths_hold.txt
check_setup -verbose > $::env(OUT)/checks.txt
