set mode $::env(MODE)
set corner $::env(CORNER)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set checks [dict get {slow {setup max hold min} fast {hold min}} $corner]

# design of the analysis
if {$mode eq "flat"} {
  # The flat design reads its constraint mode from MODE, which here names
  # the analysis, so it is set to the functional mode for that script.
  set ::env(MODE) func
  source [file join [file dirname [info script]] flat_design.tcl]
} elseif {$mode eq "top" || $mode eq "tile"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set code [dict get {slow SS fast FF} $corner]
  foreach flavour $::env(ASAP7_USE_VT) {
    set tag [string map {VT {}} $flavour]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$group${tag}VT_${code}_nldm_$date.lib.gz
    }
  }
  if {$mode eq "top"} {
    read_liberty $::env([dict get {slow TILE_LIB_SLOW fast TILE_LIB_FAST} $corner])
    read_verilog $::env(TOP_NETLIST)
    link_design xtc_top
  } else {
    read_verilog $::env(TILE_NETLIST)
    link_design xtc_tile
  }
  set ::clock_tree_built 1
  read_sdc $::env([expr {$mode eq "top" ? "TOP_SDC" : "TILE_SDC"}])
  set_propagated_clock [all_clocks]
  read_spef $::env([expr {$mode eq "top" ? "TOP_SPEF" : "TILE_SPEF"}])
} else {
  puts "FAIL: MODE must be flat, top or tile, not $mode"
  exit 1
}

# starts and ends of the top and of each tile
set tiles [get_cells -quiet -filter "ref_name == xtc_tile" *]
set tile_names [lmap tile $tiles {get_full_name $tile}]
set top_registers {}
set top_cells {}
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
  set name [get_full_name $cell]
  if {$name in $tile_names} {
    continue
  }
  set tile [lindex [split $name /] 0]
  set register [expr {![string match ICG* [get_property $cell ref_name]]}]
  if {[string first / $name] < 0 || $tile ni $tile_names} {
    if {$register} {
      lappend top_registers $cell
    }
    lappend top_cells $cell
  } else {
    if {$register} {
      lappend tile_registers($tile) $cell
      lappend all_tile_registers $cell
    }
    lappend tile_cells($tile) $cell
    lappend all_tile_cells $cell
  }
}
set top_starts [concat [all_inputs] $top_registers]
set top_ends [concat [all_outputs] $top_cells]

set out [open $::env(OUT) w]
puts $out "\["
set separator ""
set temporary $::env(OUT).report

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc picoseconds {end method} {
  if {[catch {$end $method} value] || $value eq ""} {
    return null
  }
  return [format %.3f [expr {$value * 1e12}]]
}

# Names are looked up one by one, because an empty -from or -to list would
# select every path.
proc resolve {kind name} {
  switch $kind {
    port {set objects [get_ports -quiet $name]}
    cell {set objects [get_cells -quiet $name]}
    pin {set objects [get_pins -quiet $name]}
    end {
      set objects [get_pins -quiet $name]
      if {[llength $objects] == 0} {
        set objects [get_ports -quiet $name]
      }
    }
  }
  if {[llength $objects] != 1} {
    error "$kind $name matches [llength $objects] objects"
  }
  return $objects
}

# One record for a path, with the report's points and, for each path end,
# the figures that the report rounds to four digits. The selection is a list
# of option, kind and name.
proc write_path {fields delay selection} {
  global out separator temporary
  set record "\{$fields"
  if {[catch {
    set options {}
    foreach {option kind name} $selection {
      lappend options $option [resolve $kind $name]
    }
    set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no path"
    }
    report_checks -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1 \
      -format json -fields {slew cap} > $temporary
  } message]} {
    append record ", \"error\": [quote $message]\}"
  } else {
    set figures {}
    foreach end $ends {
      lappend figures [format "\{\"slack\": %s, \"arrival\": %s, \"required\": %s, \"capture_latency\": %s, \"crpr\": %s\}" \
        [picoseconds $end slack] [picoseconds $end data_arrival_time] [picoseconds $end data_required_time] \
        [picoseconds $end target_clk_delay] [picoseconds $end crpr]]
    }
    set channel [open $temporary]
    set report [read $channel]
    close $channel
    append record ", \"figures\": \[[join $figures ", "]\], \"report\": $report\}"
  }
  puts $out "$separator$record"
  set separator ","
}

# worst paths of a group, one an endpoint, over pairs of start and end lists
proc worst_ends {delay queries} {
  global count
  set ends {}
  foreach {from to} $queries {
    if {[llength $from] == 0 || [llength $to] == 0} {
      continue
    }
    lappend ends {*}[find_timing_paths -path_delay $delay -from $from -to $to \
      -group_path_count $count -endpoint_path_count 1]
  }
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  set seen {}
  set kept {}
  foreach entry $ranked {
    set end [lindex $entry 1]
    set name [get_full_name [get_property $end endpoint]]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    lappend kept $end
    if {[llength $kept] == $count} {
      break
    }
  }
  return $kept
}

proc tile_of {name} {
  global tile_names
  set tile [lindex [split $name /] 0]
  return [expr {[string first / $name] > 0 && $tile in $tile_names ? $tile : ""}]
}

# The tile pin by which a path crosses the tile's edge, found on the top's
# net of the point outside the tile. Where that net reaches several pins of
# the tile, the one named like the tile's own net of the inside point wins.
proc edge_pin {tile outside inside direction} {
  set candidates {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $outside]] {
    set name [get_full_name $pin]
    if {[string first $tile/ $name] == 0 && [string first / $name [string length $tile/]] < 0
        && [get_property $pin direction] eq $direction} {
      lappend candidates $name
    }
  }
  if {[llength $candidates] > 1} {
    set inner [get_full_name [get_nets -of_objects $inside]]
    set candidates [lsearch -all -inline -exact $candidates $inner]
  }
  if {[llength $candidates] != 1} {
    return ""
  }
  return [string range [lindex $candidates 0] [string length $tile/] end]
}

# flat: the worst paths of each group, their tile and the tile pin they cross
if {$mode eq "flat"} {
  set inside {}
  set between {}
  foreach tile $tile_names {
    lappend inside $tile_registers($tile) $tile_cells($tile)
    set others [concat {*}[lmap other $tile_names {expr {$other eq $tile ? [continue] : $tile_cells($other)}}]]
    lappend between $tile_registers($tile) $others
  }
  set queries [dict create \
    inside $inside \
    into [list $top_starts $all_tile_cells] \
    out [list $all_tile_registers $top_ends] \
    top [list $top_starts $top_ends] \
    between $between]

  set paths [open $::env(PATH_LIST) w]
  foreach {check delay} $checks {
    dict for {group query} $queries {
      set rank 0
      foreach end [worst_ends $delay $query] {
        incr rank
        set start_pin [get_property $end startpoint]
        set start [get_full_name $start_pin]
        set start_kind port
        if {[string first / $start] >= 0} {
          set start [get_full_name [get_cells -of_objects $start_pin]]
          set start_kind cell
        }
        set endpoint [get_full_name [get_property $end endpoint]]
        set tile [tile_of $endpoint]
        if {$tile eq ""} {
          set tile [tile_of $start]
        }

        set entry ""
        set exit ""
        set points [lmap point [get_property $end points] {get_property $point pin}]
        for {set index 1} {$index < [llength $points]} {incr index} {
          set before [lindex $points $index-1]
          set after [lindex $points $index]
          set before_tile [tile_of [get_full_name $before]]
          set after_tile [tile_of [get_full_name $after]]
          if {$group eq "into" && $before_tile eq "" && $after_tile eq $tile} {
            set entry [edge_pin $tile $before $after input]
          }
          if {$group eq "out" && $before_tile eq $tile && $after_tile eq ""} {
            set exit [edge_pin $tile $after $before output]
          }
        }

        puts $paths [join [list $check $group $rank $start_kind $start $endpoint $tile $entry $exit] \t]
        set fields "\"kind\": \"path\", \"check\": \"$check\", \"group\": \"$group\", \"rank\": $rank"
        append fields ", \"tile\": [quote $tile], \"entry\": [quote $entry], \"exit\": [quote $exit]"
        write_path $fields $delay [list -from $start_kind $start -to end $endpoint]
      }
    }
  }
  close $paths
}

# Hierarchical analyses: the worst paths of their own groups, then each path
# of the flat list, matched by its start, the tile pin it crosses and its end.
if {$mode ne "flat"} {
  if {$mode eq "top"} {
    set queries [dict create \
      into [list $top_starts $tiles] \
      out [list $tiles $top_ends] \
      top [list $top_starts $top_ends]]
  } else {
    set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
    set queries [dict create \
      inside [list $top_registers $top_cells] \
      into [list [get_ports $inputs] $top_cells]]
  }
  foreach {check delay} $checks {
    dict for {group query} $queries {
      set rank 0
      foreach end [worst_ends $delay $query] {
        incr rank
        puts $out [format "%s\{\"kind\": \"worst\", \"check\": \"%s\", \"group\": \"%s\", \"rank\": %d, \"endpoint\": %s, \"slack\": %.3f\}" \
          $separator $check $group $rank [quote [get_full_name [get_property $end endpoint]]] [get_property $end slack]]
        set separator ","
      }
    }
  }

  set paths [open $::env(PATH_LIST)]
  foreach line [split [string trimright [read $paths] \n] \n] {
    lassign [split $line \t] check group rank start_kind start endpoint tile entry exit
    if {![dict exists $checks $check]} {
      continue
    }
    set delay [dict get $checks $check]
    set local_start [string range $start [string length $tile/] end]
    set local_end [string range $endpoint [string length $tile/] end]
    set selection {}
    if {$mode eq "top"} {
      switch $group {
        into {set selection [list -from $start_kind $start -to pin $tile/$entry]}
        out {set selection [list -through pin $tile/$exit -to end $endpoint]}
        top {set selection [list -from $start_kind $start -to end $endpoint]}
      }
    } else {
      switch $group {
        inside {set selection [list -from cell $local_start -to end $local_end]}
        into {set selection [list -from port $entry -to end $local_end]}
      }
    }
    if {[llength $selection] > 0} {
      write_path "\"kind\": \"path\", \"check\": \"$check\", \"group\": \"$group\", \"rank\": $rank" \
        $delay $selection
    }
  }
  close $paths
}

puts $out "\]"
close $out
file delete $temporary
puts "$mode analysis at $corner written to $::env(OUT)"
