source [file join [file dirname [info script]] .. flow xtc_top libraries.tcl]
read_db $::env(DB)
set ::clock_tree_built 1
set sdc_mode func
source $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)
file mkdir $out

# Buffers that repair added, and the flow's port buffers, are walked through
# to find the driver that the RTL made.
set inserted_pattern {^(rebuffer|load_slew|max_length|hold|split|wire|input)\d+$}

proc plain {name} {
  string map {\\ {}} $name
}

proc inserted {inst} {
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  regexp $::inserted_pattern [$inst getName]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# driver of a net: {kind name object}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm [$iterm getInst] $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list bterm $bterm $bterm]
    }
  }
  return [list none NULL NULL]
}

proc root_of {inst} {
  if {[info exists ::root_cache($inst)]} {
    return $::root_cache($inst)
  }
  set net [input_net $inst]
  if {$net eq "NULL"} {
    set root [list none NULL NULL]
  } else {
    lassign [driver $net] kind object pin
    if {$kind eq "iterm" && [inserted $object]} {
      set root [root_of $object]
    } else {
      set root [list $kind $object $pin]
    }
  }
  set ::root_cache($inst) $root
  return $root
}

proc kind_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return tile
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# registers and ports that feed a logic cell, up to a few cells back
proc sources {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    lassign [driver $net] kind object
    if {$kind eq "bterm"} {
      lappend found port:[$object getName]
    } elseif {$kind eq "iterm"} {
      set source_kind [kind_of $object]
      if {$source_kind eq "logic" || [inserted $object]} {
        if {$depth > 1} {
          lappend found {*}[sources $object [expr {$depth - 1}]]
        }
      } else {
        lappend found $source_kind:[plain [$object getName]]
      }
    }
  }
  lsort -unique $found
}

proc captured {args} {
  sta::redirect_string_begin
  catch {uplevel 1 $args} message
  set text [sta::redirect_string_end]
  return $text
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {double([$wire getLength]) / $::dbu}
}

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_slack {kind object pin} {
  if {$kind eq "bterm"} {
    set sta_pin [get_ports [$object getName]]
  } else {
    set sta_pin [get_pins [plain [$object getName]]/[[$pin getMTerm] getName]]
  }
  set slack [get_property $sta_pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    return NA
  }
  format %.1f $slack
}

# trees of inserted buffers, by root
set trees [dict create]
set buffer_file [open $out/buffers.tsv w]
puts $buffer_file "buffer\tcell\troot"
foreach inst [$block getInsts] {
  if {![inserted $inst] || [string match input* [$inst getName]]} {
    continue
  }
  lassign [root_of $inst] kind object pin
  if {$kind eq "bterm"} {
    set root port:[$object getName]
  } elseif {$kind eq "iterm"} {
    set root [plain [$object getName]]/[[$pin getMTerm] getName]
  } else {
    set root none
  }
  dict lappend trees $root $inst
  if {![info exists root_data($root)]} {
    set root_data($root) [list $kind $object $pin]
  }
  puts $buffer_file "[plain [$inst getName]]\t[[$inst getMaster] getName]\t$root"
}
close $buffer_file
puts "inserted buffers traced to [dict size $trees] roots"

set tree_file [open $out/trees.tsv w]
puts $tree_file [join {root kind master sources sink_groups buffers wire_um sinks root_x root_y far_um span_um slack_ss_ps} \t]
dict for {root buffers} $trees {
  lassign $root_data($root) kind object pin
  if {$kind eq "none"} {
    continue
  }
  if {$kind eq "bterm"} {
    set root_kind port
    set master port
    set source_list {}
    set location [center [lindex [$object getBPins] 0]]
    set net [$object getNet]
  } else {
    set root_kind [kind_of $object]
    set master [[$object getMaster] getName]
    set source_list {}
    if {$root_kind eq "logic"} {
      set source_list [sources $object 3]
    }
    set location [center $pin]
    set net [$pin getNet]
  }

  # the root's net and every buffer's output net
  set nets [list $net]
  foreach buffer $buffers {
    set buffer_net [output_net $buffer]
    if {$buffer_net ne "NULL"} {
      lappend nets $buffer_net
    }
  }
  set length 0.0
  set sinks 0
  set groups [dict create]
  lassign $location root_x root_y
  set far 0.0
  set xs [list $root_x]
  set ys [list $root_y]
  foreach tree_net $nets {
    set length [expr {$length + [wire_length $tree_net]}]
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isInputSignal] || [inserted [$iterm getInst]]} {
        continue
      }
      incr sinks
      set sink [$iterm getInst]
      if {[[$sink getMaster] isBlock]} {
        set group tile:[regsub -all {\[\d+\]} [[$iterm getMTerm] getName] {}]
      } else {
        set group [regsub -all {\d+} [plain [$sink getName]] #]
      }
      dict incr groups $group
      lassign [center $iterm] x y
      lappend xs $x
      lappend ys $y
      set far [expr {max($far, abs($x - $root_x) + abs($y - $root_y))}]
    }
    foreach bterm [$tree_net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
        dict incr groups port:[regsub -all {\[\d+\]} [$bterm getName] {}]
      }
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set top_groups {}
  foreach {group count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 5] {
    lappend top_groups $group=$count
  }
  puts $tree_file [join [list $root $root_kind $master [join $source_list ,] [join $top_groups ,] \
    [llength $buffers] [format %.1f $length] $sinks [format %.1f $root_x] [format %.1f $root_y] \
    [format %.1f $far] [format %.1f $span] [pin_slack $kind $object $pin]] \t]
}
close $tree_file

# hold endpoints: what each chain of hold buffers ends at
set endpoints [dict create]
set chain_file [open $out/hold_buffers.tsv w]
puts $chain_file "buffer\tendpoint"
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![inserted $inst]} {
    continue
  }
  set first ""
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^(input|output|hold)\d+$} [$sink getName]]} {
        lappend nets [output_net $sink]
      } else {
        set endpoint [plain [$sink getName]]/[[$iterm getMTerm] getName]
        dict set endpoints $endpoint 1
        if {$first eq ""} {
          set first $endpoint
        }
      }
    }
    foreach bterm [$net getBTerms] {
      dict set endpoints port:[$bterm getName] 1
      if {$first eq ""} {
        set first port:[$bterm getName]
      }
    }
  }
  puts $chain_file "[plain [$inst getName]]\t$first"
}
close $chain_file
puts "hold buffers end at [dict size $endpoints] pins"

# One report a pin at each corner. The launch and capture clock latencies
# are read off the report's network delay lines.
set hold_file [open $out/hold.tsv w]
puts $hold_file [join {endpoint startpoint slack_fast_ps launch_fast_ps capture_fast_ps hold_buffers_fast_ps setup_slack_slow_ps hold_buffers_slow_ps} \t]
dict for {endpoint unused} $endpoints {
  if {[string match port:* $endpoint]} {
    set target [get_ports [string range $endpoint 5 end]]
  } else {
    set target [get_pins $endpoint]
  }
  set row [list $endpoint]
  foreach corner {fast slow} delay {min max} {
    set text [captured report_checks -path_delay $delay -corner $corner -to $target -format full -digits 2]
    set start NA
    regexp {Startpoint: (\S+)} $text -> start
    set latencies [regexp -all -line -inline {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
    set slack NA
    regexp {(-?[\d.]+)\s+slack} $text -> slack
    set through 0.0
    foreach {line increment} [regexp -all -line -inline {^\s+(-?[\d.]+)\s+-?[\d.]+ [v^] hold\d+/} $text] {
      set through [expr {$through + $increment}]
    }
    if {$corner eq "fast"} {
      lappend row $start $slack [lindex $latencies 1] [lindex $latencies 3] [format %.2f $through]
    } else {
      lappend row $slack [format %.2f $through]
    }
  }
  puts $hold_file [join $row \t]
}
close $hold_file

# clock nets: driver, sinks, and pin and wire capacitance
set clock_file [open $out/clock_nets.tsv w]
puts $clock_file [join {net driver master input_net sinks register_sinks tile_sinks wire_um pin_ff wire_ff} \t]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [driver $net] kind object
  if {$kind eq "iterm"} {
    set driver_name [plain [$object getName]]
    set master [[$object getMaster] getName]
    set input NA
    foreach iterm [$object getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [plain [[$iterm getNet] getName]]
      }
    }
  } elseif {$kind eq "bterm"} {
    set driver_name port:[$object getName]
    set master port
    set input NA
  } else {
    continue
  }
  set sinks 0
  set registers 0
  set tiles 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock]} {
      incr tiles
    } elseif {[[$sink getMaster] isSequential] && ![string match ICG* [[$sink getMaster] getName]]} {
      incr registers
    }
  }
  set report [captured report_net -corner slow -digits 3 [get_nets [plain [$net getName]]]]
  set pin_cap NA
  set wire_cap NA
  regexp {Pin capacitance:\s+(?:[\d.]+-)?([\d.]+)} $report -> pin_cap
  regexp {Wire capacitance:\s+([\d.]+)} $report -> wire_cap
  puts $clock_file [join [list [plain [$net getName]] $driver_name $master $input $sinks $registers $tiles \
    [format %.1f [wire_length $net]] $pin_cap $wire_cap] \t]
}
close $clock_file
puts "power causes written to $out"
