# The flat port reference on made-up register arrivals: a clock whose
# registers lie within 5 ps of their mean passes, one with no register near
# the mean fails, and the tiles' registers and clock gates are left out.
set channel [open [file join [file dirname [info script]] .. .. scripts flat_design.tcl]]
set text [read $channel]
close $channel
if {![regexp {proc port_reference .*?\n\}\n} $text body]} {
  puts "FAIL: no port_reference in flat_design.tcl"
  exit 1
}
eval $body

proc set_propagated_clock {args} {}
proc all_clocks {} {}
proc all_registers {args} { return [dict keys $::arrivals] }
proc get_full_name {pin} { return $pin }
proc get_cells {args} { return [lindex $args end] }
proc get_property {object property} {
  switch $property {
    ref_name { return [expr {[string match *gate* $object] ? "ICGx1_ASAP7_75t_L" : "SDFHx1_ASAP7_75t_R"}] }
    arrival_min_rise { return [expr {[dict get $::arrivals $object] - 5.0}] }
    arrival_max_rise { return [expr {[dict get $::arrivals $object] + 5.0}] }
  }
}

set failures 0
proc expect {name arrivals outcome pin} {
  set ::arrivals $arrivals
  set failed [catch {port_reference clk} result]
  if {$outcome eq "error" && !$failed} {
    puts "FAIL: $name gave $result"
    incr ::failures
  } elseif {$outcome eq "pass" && ($failed || [lindex $result 3] ne $pin)} {
    puts "FAIL: $name gave $result"
    incr ::failures
  } else {
    puts "ok: $name"
  }
}

expect "registers near the mean" {a/CLK 100.0 b/CLK 104.0 c/CLK 99.0} pass a/CLK
expect "tile registers left out" {a/CLK 100.0 g_victim[0].u_tile/r/CLK 400.0 b/CLK 98.0} pass a/CLK
expect "clock gates left out" {a/CLK 100.0 u_gate/CLK 300.0 b/CLK 102.0} pass a/CLK
expect "no register near the mean" {a/CLK 0.0 b/CLK 100.0} error {}
expect "only tile registers" {g_victim[0].u_tile/r/CLK 400.0} error {}
exit [expr {$failures > 0}]
