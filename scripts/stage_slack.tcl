source [file join [file dirname [info script]] flat_design.tcl]

# Each row names its launch and capture groups. A register group is a regular
# expression on the full instance name, tile registers lying below u_tile/,
# and a capture group also names the register pin that ends its paths. A port
# group is a port name pattern.
set rows {}
proc row {stage name mode launch capture checks} {
  lappend ::rows [dict create stage $stage name $name mode $mode launch $launch capture $capture checks $checks]
}

# pipeline
row 1 "west input registers" func \
  {port {adc_* tx_*}} \
  {D {^u_west_input\.(symbol|sample)_}} \
  {setup hold}
row 2 "column and row registers" func \
  {register {^u_west_input\.(symbol|sample)_} register {^u_west_sign_delay\.sign_(data|valid|sample)}
   register {^g_row\[\d\]\.u_channel_adc_align\.(g_stage|stage_valid)} register {^u_east_error\.input_}} \
  {D {^g_column\[\d\]\.u_channel_column\.(sym|sgn|symbol|sign)_}
   D {^g_row\[\d\]\.u_channel_adc_align\.(g_stage|stage_valid)} D {^u_east_error\.row_}} \
  {setup hold}
row 3 "tile input" func \
  {register {^g_column\[\d\]\.u_channel_column\.(sym|sgn|symbol|sign)_} register {^u_east_error\.row_}} \
  {D {u_tile/u_delay_line\.(slot\[[01]\]\.|valid\[[01]\])} D {u_tile/u_sign_history\.(valid|negative)\[[01]\]}
   D {u_tile/u_error\.(error_|sample_valid)}} \
  {setup hold}
row 4 "products, first compression" func \
  {register {u_tile/u_delay_line\.} register {u_tile/bank\[\d+\]\.u_coefficient\.coefficient}} \
  {D {u_tile/u_phase[01]\.u_compress\.stage4_bits}} \
  {setup hold}
row 5 "compression to two rows" func \
  {register {u_tile/u_phase[01]\.u_compress\.stage4_bits}} \
  {D {u_tile/u_phase[01]\.u_compress\.stage5_bits}} \
  {setup hold}
row 6 "carry-propagate, partial sum" func \
  {register {u_tile/u_phase[01]\.u_compress\.stage5_bits}} \
  {D {u_tile/u_phase[01]\.partial_sum}} \
  {setup hold}
row 7 "partial-sum hop" func \
  {register {u_tile/u_phase[01]\.partial_sum} register {^g_row\[\d\]\.u_channel_adc_align\.(g_stage\[5\]|stage_valid\[5\])}} \
  {D {^g_row\[\d\]\.u_east_row_sum\.(g_hop\[\d\]\.(data|g_sample\.sample)|hop_valid)}} \
  {setup hold}
row 8 "ADC less the four sums" func \
  {register {^g_row\[\d\]\.u_east_row_sum\.(g_hop\[\d\]\.(data|g_sample\.sample)|hop_valid)}} \
  {D {^g_row\[\d\]\.u_east_row_sum\.residual}} \
  {setup hold}
row 9 "round, saturate, output" func \
  {register {^g_row\[\d\]\.u_east_row_sum\.residual}} \
  {D {^g_row\[\d\]\.u_east_row_sum\.out_(data|valid)}} \
  {setup hold}

# ports
# The west inputs are stage 1, so this row holds the error signs alone.
row - "input ports to first registers" func \
  {port err_*} \
  {D {^u_east_error\.input_}} \
  {setup hold}
row - "last registers to output ports" func \
  {register {^g_row\[\d\]\.u_east_row_sum\.out_(data|valid)}} \
  {port out_*} \
  {setup hold}

# fabric clock and the crossings
row - "AHB-Lite and mailbox" func \
  {port {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready} register {^u_north_(ahb|mailbox)\.}} \
  {D {^u_north_(ahb|mailbox)\.} port {hreadyout hrdata* hresp}} \
  {setup hold}
# hold is false across the crossings, so only their max delay is timed
row - "crossing clk to hclk" func \
  {register {^u_north_control\.}} \
  {D {^u_north_(ahb|mailbox)\.}} \
  {setup}
row - "crossing hclk to clk" func \
  {register {^u_north_(ahb|mailbox)\.}} \
  {D {^u_north_control\.}} \
  {setup}

# scan
row - "scan shift" shift \
  {port scan_in* register .*} \
  {SI .* port scan_out*} \
  {setup hold}

# registers by name, with the pins that can end a row
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}
set end_pins {}
foreach pin [get_pins -of_objects [all_registers -cells]] {
  set lib_pin [get_property $pin lib_pin_name]
  if {$lib_pin in {D SI}} {
    dict set end_pins [file dirname [get_full_name $pin]],$lib_pin $pin
  }
}

# expand every group, and stop on a pattern that matches nothing
proc expand {row_name side group} {
  set objects {}
  set faults {}
  foreach {kind pattern} $group {
    set found {}
    if {$kind eq "port"} {
      foreach name $pattern {
        set ports [get_ports -quiet $name]
        if {[llength $ports] == 0} {
          lappend faults "$row_name: $side port pattern '$name' matches nothing"
        }
        lappend found {*}$ports
      }
    } else {
      foreach register [dict keys $::registers] {
        if {![regexp -- $pattern $register]} {
          continue
        }
        if {$kind eq "register"} {
          lappend found [dict get $::registers $register]
        } elseif {[dict exists $::end_pins $register,$kind]} {
          lappend found [dict get $::end_pins $register,$kind]
        }
      }
    }
    if {[llength $found] == 0 && $kind ne "port"} {
      lappend faults "$row_name: $side $kind pattern '$pattern' matches nothing"
    }
    lappend objects {*}$found
  }
  return [list $objects $faults]
}

set mode $::env(MODE)
set corner $::env(CORNER)
set checks [dict get {slow {setup hold} fast {hold}} $corner]
set faults {}
set groups {}
foreach row $rows {
  if {[dict get $row mode] ne $mode} {
    continue
  }
  set name [dict get $row name]
  lassign [expand $name launch [dict get $row launch]] launch launch_faults
  lassign [expand $name capture [dict get $row capture]] capture capture_faults
  lappend faults {*}$launch_faults {*}$capture_faults
  dict set groups $name [list $launch $capture]
}
if {[dict size $groups] == 0} {
  lappend faults "no row in mode $mode"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL: $fault"
  }
  exit 1
}

# worst path of each endpoint between the groups
set results {}
foreach row $rows {
  set name [dict get $row name]
  if {![dict exists $groups $name]} {
    continue
  }
  lassign [dict get $groups $name] launch capture
  foreach check $checks {
    if {$check ni [dict get $row checks]} {
      continue
    }
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -from $launch -to $capture -path_delay $delay \
      -group_path_count [expr {[llength $capture] + 1}] -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend faults "$name: no $check path from the launch to the capture group"
      continue
    }
    set worst [lindex $paths 0]
    set endpoints {}
    foreach path $paths {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    lappend results [list $row $check [dict size $endpoints] [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL: $fault"
  }
  exit 1
}

# one line a row and check, with the groups as written above
proc group_text {group} {
  set parts {}
  foreach {kind pattern} $group {
    if {$kind eq "port"} {
      set pattern [join $pattern " "]
    }
    lappend parts "$kind $pattern"
  }
  return [join $parts " ; "]
}

set report [open $::env(OUT) w]
puts $report [join {corner mode stage name launch capture check endpoints slack_ps start end} \t]
foreach result $results {
  lassign $result row check count slack start end
  set name [dict get $row name]
  set line [list $corner $mode [dict get $row stage] $name [group_text [dict get $row launch]] [group_text [dict get $row capture]] \
    $check $count [format %.1f $slack] $start $end]
  puts $report [join $line \t]
  puts [format "%-32s %-5s %6d endpoints %9.1f ps  %s -> %s" $name $check $count $slack $start $end]
}
close $report
puts "PASS"
