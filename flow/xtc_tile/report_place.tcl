# Times a placed tile at both corners with estimated parasitics, lists the
# worst slack of each register group, and checks constraints and supplies.
# CLOCK_TREE tells that the tree is built.
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours $::env(ASAP7_USE_VT)

define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  foreach flavour $flavours {
    set tag [string map {VT {}} $flavour]
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group${tag}VT_${code}_nldm_$date.lib.gz
    }
  }
}
read_db $::env(DB)
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# summary
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $::env(REPORT) w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
foreach corner {slow fast} {
  puts $report [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $report [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $report [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}

# worst slack of each register group at the slow corner
set worst {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
  set pin [get_full_name [get_property $path endpoint]]
  set group [regsub -all {stage\[([0-9]+)\]} $pin {stage<\1>}]
  set group [regsub -all {\[[0-9]+\]|\$_[A-Z0-9_]+|/[A-Z]+$} $group {}]
  set slack [get_property $path slack]
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack [get_full_name [get_property $path startpoint]] $pin]
  }
}
puts $report "\nworst setup slack by endpoint group (slow corner, ps)"
foreach {group entry} [lsort -real -stride 2 -index {1 0} $worst] {
  lassign $entry slack from to
  puts $report [format "%8.1f  %-40s from %s" $slack $group $from]
}
close $report

# detailed paths
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(PATHS)
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::env(PATHS)

# constraint and supply checks, read by the make target
check_setup -verbose > $::env(CHECKS)
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
set checks [open $::env(CHECKS) a]
puts $checks "open supply pins: $open_supplies"
close $checks
