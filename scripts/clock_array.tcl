source [file join [file dirname [info script]] flat_design.tcl]

set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 600.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 100.0}]

# Every register clock pin on clk counts, the tiles' included. Insertion is
# the late arrival from the clk pin, and skew is the spread of the same late
# arrivals, so the OCV derates do not count twice.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  if {[lsearch [get_property [get_property $pin clocks] name] clk] < 0} {
    continue
  }
  set part [expr {[string match *u_tile/* [get_full_name $pin]] ? "tile" : "top"}]
  lappend arrivals [list [get_property $pin arrival_max_rise] $part [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  puts "FAIL: no register on clk"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]

set report [open $::env(OUT) w]
foreach channel [list stdout $report] {
  puts $channel [format "clock array, %s, %s mode, %d registers" $::env(CORNER) $::env(MODE) [llength $arrivals]]
  foreach part {top tile} {
    set values [lmap row $arrivals {expr {[lindex $row 1] eq $part ? [lindex $row 0] : [continue]}}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "  %-4s %6d registers, %.1f to %.1f ps, mean %.1f ps" $part [llength $values] \
      [lindex $values 0] [lindex $values end] $mean]
  }
  lassign [lindex $arrivals 0] first first_part first_pin
  lassign [lindex $arrivals end] last last_part last_pin
  set skew [expr {$last - $first}]
  puts $channel [format "  earliest %.1f ps at %s" $first $first_pin]
  puts $channel [format "  latest   %.1f ps at %s" $last $last_pin]
  puts $channel [format "insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" $last $max_insertion $skew $max_skew]
}
close $report

if {$last > $max_insertion || $skew > $max_skew} {
  puts "FAIL: clock array misses its limits"
  exit 1
}
puts "PASS"
