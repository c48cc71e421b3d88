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

# port registers
# These are the registers that an input port reaches, or that drive an output
# port, through gates alone. They are taken midway between the early and late
# arrivals, without the derates, because the neighbours' retiming flops are
# balanced to them.
proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc port_registers {clock inputs outputs} {
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -rise_clock [get_clocks $clock] -clock_pins] {
    dict set clock_pins [get_full_name [get_property $pin instance]] $pin
  }
  set reached {}
  if {$inputs ne ""} {
    set reached [get_fanout -from [get_ports $inputs] -endpoints_only]
  }
  if {$outputs ne ""} {
    lappend reached {*}[get_fanin -to [get_ports $outputs] -startpoints_only]
  }
  set found {}
  foreach pin $reached {
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [get_full_name [get_property $pin instance]]
    if {[dict exists $clock_pins $instance]} {
      dict set found $instance [dict get $clock_pins $instance]
    }
  }
  return $found
}

set port_groups {
  clk {adc, tx in} {adc_* tx_*} {}
  clk {err in} {err_*} {}
  clk {out} {} {out_*}
  hclk {AHB in} {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready} {}
  hclk {AHB out} {} {hreadyout hrdata* hresp}
}
set port_lines {}
set empty_groups {}
foreach clock {clk hclk} {
  set union {}
  foreach {group_clock label inputs outputs} $port_groups {
    if {$group_clock ne $clock} {
      continue
    }
    set registers [port_registers $clock $inputs $outputs]
    if {[dict size $registers] == 0} {
      lappend empty_groups "$clock $label"
      lappend port_lines [format "  %-4s %-12s no register" $clock $label]
      continue
    }
    set union [dict merge $union $registers]
    set values [lsort -real [lmap pin [dict values $registers] {midway $pin}]]
    lappend port_lines [format "  %-4s %-12s %4d registers, %.1f to %.1f ps, mean %.1f ps" $clock $label \
      [llength $values] [lindex $values 0] [lindex $values end] [mean $values]]
  }
  if {[dict size $union] == 0} {
    continue
  }
  set values [lsort -real [lmap pin [dict values $union] {midway $pin}]]
  lappend port_lines [format "  %-4s %-12s %4d registers, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $clock all \
    [llength $values] [lindex $values 0] [lindex $values end] [mean $values] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
  set own [lmap pin [all_registers -edge_triggered -rise_clock [get_clocks $clock] -clock_pins] {
    expr {[string match *u_tile/* [get_full_name $pin]] ? [continue] : [midway $pin]}
  }]
  lappend port_lines [format "  %-4s %-12s %4d registers, mean %.1f ps" $clock "top's own" [llength $own] [mean $own]]
}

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
  puts $channel "port registers, midway between early and late arrival"
  puts $channel [join $port_lines \n]
}
close $report

if {$last > $max_insertion || $skew > $max_skew} {
  puts "FAIL: clock array misses its limits"
  exit 1
}
if {[llength $empty_groups]} {
  puts "FAIL: no port register behind [join $empty_groups {, }]"
  exit 1
}
puts "PASS"
