source [file join [file dirname [info script]] flat_design.tcl]

# register groups by pipeline stage, first match wins
set groups {
  {-  "reset tree" {u_reset}}
  {1 "west input registers" {^u_west_input\.}}
  {-  "sign delay" {^u_west_sign_delay\.}}
  {2 "column registers" {^g_column\[\d+\]\.u_channel_column\.}}
  {-  "ADC alignment" {\.u_channel_adc_align\.}}
  {3 "tile delay line" {u_tile/u_delay_line}}
  {4-5 "tile compression" {u_tile/u_phase\d\.u_compress\.}}
  {6 "tile partial sum" {u_tile/u_phase\d\.}}
  {-  "tile coefficients" {u_tile/bank\[}}
  {-  "tile error, signs, config" {u_tile/}}
  {7 "partial-sum hop" {\.u_east_row_sum\.g_hop\[}}
  {8 "ADC less four sums" {\.u_east_row_sum\.residual}}
  {9 "round, saturate, out" {\.u_east_row_sum\.}}
  {-  "east error" {^u_east_error\.}}
  {-  "north strip" {^u_north_}}
  {-  "ports and others" {.}}
}

# worst slack of each group at register data pins and output ports
set worst {}
foreach pin [concat [get_pins -of_objects [all_registers -cells] -filter "direction == input"] [all_outputs]] {
  set name [get_full_name $pin]
  if {[get_property $pin is_clock] || [string match */CLK $name]} {
    continue
  }
  foreach group $groups {
    lassign $group stage label pattern
    if {[regexp $pattern $name]} {
      break
    }
  }
  foreach check {max min} {
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {![dict exists $worst $label,$check] || $slack < [dict get $worst $label,$check]} {
      dict set worst $label,$check $slack
      dict set worst $label,$check,pin $name
    }
    if {$slack < 0} {
      dict incr worst $label,$check,failing
    }
  }
}

set margin [expr {[info exists ::env(SLACK_MARGIN)] ? $::env(SLACK_MARGIN) : 0.0}]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

set report [open $::env(OUT) w]
foreach channel [list stdout $report] {
  puts $channel [format "flat timing, %s, %s mode, slack margin %.1f ps" $::env(CORNER) $::env(MODE) $margin]
  puts $channel [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
  puts $channel [format "hold  WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
  puts $channel ""
  puts $channel [format "%-5s %-26s %9s %7s %9s %7s  %s" stage group setup_ps failing hold_ps failing "worst setup end"]
  foreach group $groups {
    lassign $group stage label
    if {![dict exists $worst $label,max] && ![dict exists $worst $label,min]} {
      continue
    }
    set row {}
    foreach check {max min} {
      lappend row [expr {[dict exists $worst $label,$check] ? [format %.1f [dict get $worst $label,$check]] : "-"}]
      lappend row [expr {[dict exists $worst $label,$check,failing] ? [dict get $worst $label,$check,failing] : 0}]
    }
    set end [expr {[dict exists $worst $label,max,pin] ? [dict get $worst $label,max,pin] : ""}]
    puts $channel [format "%-5s %-26s %9s %7s %9s %7s  %s" $stage $label {*}$row $end]
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(OUT).setup_paths
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT).hold_paths

if {$setup_wns < $margin || $hold_wns < $margin} {
  puts "FAIL: flat slack below $margin ps"
  exit 1
}
puts "PASS"
