# Worst slack of the AHB-Lite slave's port paths on a routed top, by group,
# at both corners in functional mode.
source [file join [file dirname [info script]] .. flow xtc_top libraries.tcl]
read_db $::env(DB)
set ::clock_tree_built 1
set sdc_mode func
read_sdc constraints/xtc_top_func.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow xtc_top wire_rc.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set outputs [get_ports {hreadyout hrdata* hresp}]
set registers [all_registers -edge_triggered]
set groups [list \
  "inputs to registers" [list -from $inputs -to $registers] \
  "registers to outputs" [list -from $registers -to $outputs] \
  "inputs to outputs" [list -from $inputs -to $outputs]]

set report [open $::env(OUT) w]
foreach channel [list stdout $report] {
  puts $channel [format "%-22s %-6s %10s %10s %6s" group corner setup_ps hold_ps paths]
}
foreach {label selection} $groups {
  foreach corner {slow fast} {
    set figures {}
    set count 0
    foreach check {max min} {
      set paths [find_timing_paths {*}$selection -path_delay $check -corner $corner -group_path_count 10000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend figures "-"
        continue
      }
      set count [llength $paths]
      lappend figures [format "%.1f" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
    }
    foreach channel [list stdout $report] {
      puts $channel [format "%-22s %-6s %10s %10s %6d" $label $corner {*}$figures $count]
    }
  }
}
close $report
