# One corner a session, as for the tile, because with several loaded every
# view gets the slow clock-to-output. The tiles are timed by their own view of
# the same corner, and mode view leaves the port drivers out of the model.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DB)

set ::clock_tree_built 1
set sdc_mode view
source constraints/xtc_top.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# port figures of the routed top
# They are measured as the model states them, from the data path and the
# capture clock alone, so the input budgets and their reference pin drop out.
set report [open $::env(PORTS) w]
puts $report "# port edge kind clock figure_ps clock_slew_ps port_slew_ps load_ff"
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach kind {setup hold} delay {max min} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 10000] {
        if {![$end is_check] && ![$end is_gated_clock]} {
          continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$kind eq "setup"} {
          set figure [expr {$data - $clock_delay + $margin}]
        } else {
          set figure [expr {$clock_delay - $data + $margin}]
        }
        set clock [get_name [get_property $end endpoint_clock]]
        if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
          dict set worst $clock $figure
        }
      }
      dict for {clock figure} $worst {
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        puts $report [format "%s %s %s %s %.3f %.3f %.3f 0" $name $edge $kind $clock $figure \
          [get_property $source slew_${delay}_rise] [get_property $port slew_${delay}_$edge]]
      }
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach kind {output_max output_min} delay {max min} {
      set worst {}
      foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -endpoint_path_count 50 -group_path_count 50] {
        if {[[$end startpoint] is_top_level_port]} {
          continue
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set clock [get_name [get_property $end startpoint_clock]]
        if {![dict exists $worst $clock] || ($delay eq "max") == ($arrival > [dict get $worst $clock])} {
          dict set worst $clock $arrival
        }
      }
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $delay]]
      dict for {clock arrival} $worst {
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        puts $report [format "%s %s %s %s %.3f %.3f 0 %.3f" $name $edge $kind $clock $arrival \
          [get_property $source slew_${delay}_rise] $load]
      }
    }
  }
}
close $report

write_timing_model -library_name xtc_top_$::env(CORNER) $::env(LIBERTY)
