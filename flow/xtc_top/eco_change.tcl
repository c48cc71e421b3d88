# Functional change on the routed top. The patch from scripts/eco_patch.py
# adds the new cells and registers, moves the changed endpoints onto them and
# removes what is left without a load. Every cell of the routed top stays
# locked, so only new cells are placed, and only the nets whose pins changed
# lose their wires.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DB_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] wire_rc.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

# locked start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# patch commands
set ::touched {}
set ::new_cells {}

# The database keeps the brackets of bus bits in instance and net names
# escaped, as the netlist does not.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  foreach {pin net} $connections {
    attach $inst $pin [find_net $net]
  }
  lappend ::new_cells $inst
}

# The old driver of a re-driven net lets go of it.
proc eco_release {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    $iterm disconnect
  }
}

proc eco_connect {inst_name pin net} {
  attach [find_inst $inst_name] $pin [find_net $net]
}

# The chain successor of a flop is the scan input that its output reaches,
# directly or through the buffers that shift-mode hold repair added.
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  set reached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend reached $iterm
    } elseif {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend reached {*}[scan_successor_through $inst]
    }
  }
  return $reached
}

proc scan_successor_through {buffer} {
  set reached {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend reached $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
      lappend reached {*}[scan_successor_through $inst]
    }
  }
  return $reached
}

proc scan_out_port {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return $iterm
    }
  }
  return ""
}

# A new register is the scan twin of its master. It takes the clock and scan
# enable of a register of the same clock and joins the chain right after it.
proc eco_register {name master d_net qn_net like} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "eco: register $name has master $master"
  }
  set reference [find_inst $like]
  set flop [odb::dbInst_create [ord::get_db_block] [find_master SDFHx${drive}_ASAP7_75t_$flavour] $name]
  attach $flop D [find_net $d_net]
  attach $flop QN [find_net $qn_net]
  attach $flop CLK [[$reference findITerm CLK] getNet]
  attach $flop SE [[$reference findITerm SE] getNet]

  set next [scan_successor $reference]
  if {[llength $next] != 1} {
    error "eco: [$reference getName] has [llength $next] chain successors"
  }
  set next [lindex $next 0]
  set link [$next getNet]
  attach $flop SI $link
  attach [$next getInst] [[$next getMTerm] getName] [find_net $qn_net]
  lappend ::new_cells $flop
  lappend ::new_registers $flop
}

# A removed register leaves its chain, and its successor takes its scan input.
proc eco_remove_register {name} {
  set flop [find_inst $name]
  set link [[$flop findITerm SI] getNet]
  set next [scan_successor $flop]
  if {[llength $next] != 1} {
    error "eco: $name has [llength $next] chain successors"
  }
  set next [lindex $next 0]
  attach [$next getInst] [[$next getMTerm] getName] $link
  eco_remove_cell $name
}

proc eco_remove_cell {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}

set ::new_registers {}
set ::removed {}
source $::env(PATCH)

# Buffers that only fed a removed register's scan output are left without a
# load; they go too.
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] == 0 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      eco_remove_cell [$inst getName]
      set swept 1
    }
  }
}

# nets left without pins
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched $name
    odb::dbNet_destroy $net
  }
}

# Each new cell starts at the mean of the cells it connects to, and the
# legaliser takes it to the nearest free site.
proc mean_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED"} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $::new_cells {
    set where [mean_location $inst]
    if {$where ne {}} {
      $inst setLocation {*}$where
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco: no place for [$inst getName]"
  }
}
detailed_placement

# Slew, capacitance and fanout are repaired on the changed nets alone, by
# placement estimates; every other net keeps the repair of the release it
# came from.
estimate_parasitics -placement
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $::touched [$net getName]]} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_nets $kept_nets]
repair_design
unset_dont_touch [get_nets $kept_nets]
set repair_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $::new_cells $inst] < 0} {
    lappend ::new_cells $inst
    incr repair_buffers
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
}
puts "repair buffers: $repair_buffers"
detailed_placement
check_placement -verbose
global_connect

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Only the nets whose pins changed lose their wires.
set rerouted [lsort [dict keys $::touched]]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/change_drc.rpt -verbose 1

puts "cells added: [llength $::new_cells]"
puts "registers added: [llength $::new_registers]"
puts "cells removed: [llength $::removed]"
puts "nets rewired: [llength $rerouted]"
set channel [open $::env(ECO_DIR)/change_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

set markers [llength [regexp -all -inline -line {^violation type} [read [open $::env(ECO_DIR)/change_drc.rpt]]]]
puts "router markers after the change: $markers"
write_db $::env(DB_OUT)

# electrical limits on the routed wires, by the final report's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/change.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_DIR)/change.spef
}
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts "electrical violations:\n$electrical"
puts [format "after the change: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

if {$markers > 0} {
  puts "FAIL: router markers after the change"
  exit 1
}
if {[regexp {slew|capacitance|fanout} $electrical]} {
  puts "FAIL: electrical violations after the change"
  exit 1
}
