# Speed-grade ECO on a routed level. The level is built for 1.0 GHz, and the
# paths that miss the 1.1 GHz grade's period are closed here by swapping
# their cells to SLVT; then LVT cells with slack go to RVT. A flavour keeps
# the footprint, pins and wires of its cell, so nothing is placed or routed
# again. Registers, clock gates and the clock tree keep their threshold
# voltage, because they switch in every cycle.
source [file join [file dirname [info script]] .. xtc_top libraries.tcl]
read_db $::env(DB_IN)

# cells of every flavour that the ECO may take
foreach flavour $::env(ASAP7_USE_VT) {
  set tag [string map {VT {}} $flavour]
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$tag] eq "NULL"} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_cells.tcl]

# routed wires, by the same extraction as the final report, ahead of the
# constraints, whose port reference is picked by clock arrival on the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_DIR)/routed.spef
}

set ::clock_tree_built 1
set ::CLK_PERIOD_PS $::env(GRADE_PERIOD_PS)
set ::env(CLK_PERIOD_PS) $::env(GRADE_PERIOD_PS)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

set before [cell_places]
puts [format "before: setup WNS %.1f ps at %s ps, hold WNS %.1f ps" \
  [worst_slack -max] $::env(GRADE_PERIOD_PS) [worst_slack -min]]

# The worst path is taken again after every swap, and its slowest cell that
# is neither a register, a clock gate nor in the clock tree goes to SLVT, so
# that each swap buys the most on the path that binds.
proc slvt_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} flavour]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $master] || [$inst isDoNotTouch]} {
    return ""
  }
  return $flavour
}

set margin $::env(GRADE_SETUP_MARGIN)
set block [ord::get_db_block]
for {set step 0} {$step < 20000} {incr step} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$step % 50 == 0} {
    puts [format "step %d: worst slack %.1f ps" $step [expr {$path eq "" ? 0 : [get_property $path slack]}]]
  }
  if {$path eq "" || [get_property $path slack] >= $margin} {
    break
  }
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [slvt_master $inst] ne "" && $arrival - $previous > $best_delay} {
        set best $inst
        set best_delay [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    puts [format "no cell left to swap on the worst path, slack %.1f ps" [get_property $path slack]]
    break
  }
  $best swapMaster [[ord::get_db] findMaster [slvt_master $best]]
}

# Power recovery: LVT cells whose paths keep slack at the grade's period go
# to RVT, which switches with about 5% less energy and input load, since the
# power goals are judged at 1.0 GHz. Cells are tried in order of slack, in
# batches; a batch that takes the worst slack under the margin is taken back
# and tried again in halves.
proc rvt_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} flavour]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $master] || [$inst isDoNotTouch]} {
    return ""
  }
  return $flavour
}

proc swap_to {insts flavour} {
  foreach inst $insts {
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour" master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

proc recover {insts margin} {
  if {![llength $insts]} {
    return 0
  }
  swap_to $insts R
  if {[worst_slack -max] >= $margin} {
    return [llength $insts]
  }
  swap_to $insts L
  if {[llength $insts] == 1} {
    return 0
  }
  set half [expr {[llength $insts] / 2}]
  return [expr {[recover [lrange $insts 0 [expr {$half - 1}]] $margin] + [recover [lrange $insts $half end] $margin]}]
}

set candidates {}
foreach inst [$block getInsts] {
  if {[rvt_master $inst] eq ""} {
    continue
  }
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack > $::env(GRADE_RECOVER_SLACK)} {
    lappend candidates [list $slack $inst]
  }
}
set candidates [lmap entry [lsort -real -decreasing -index 0 $candidates] {lindex $entry 1}]
set recovered 0
for {set first 0} {$first < [llength $candidates]} {incr first 500} {
  incr recovered [recover [lrange $candidates $first [expr {$first + 499}]] $margin]
}
puts "LVT cells with slack: [llength $candidates], moved to RVT: $recovered"

# Only masters may change, each to a flavour of the same cell.
set after [cell_places]
if {[dict size $before] != [dict size $after]} {
  puts "FAIL: the ECO added or removed cells"
  exit 1
}
set swapped 0
dict for {name place} $after {
  set old [dict get $before $name]
  if {[lrange $old 0 2] ne [lrange $place 0 2]} {
    puts "FAIL: $name moved"
    exit 1
  }
  set old_master [lindex $old 3]
  set new_master [lindex $place 3]
  if {$old_master ne $new_master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $old_master {} old_cell
    regsub {_ASAP7_75t_(SL|L|R)$} $new_master {} new_cell
    if {$old_cell ne $new_cell} {
      puts "FAIL: $name changed from $old_master to $new_master"
      exit 1
    }
    incr swapped
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts "cells swapped to another threshold voltage: $swapped"
puts [format "after: setup WNS %.1f ps at %s ps, hold WNS %.1f ps" $setup $::env(GRADE_PERIOD_PS) $hold]
write_db $::env(DB_OUT)
if {$setup < 0 || $hold < 0} {
  puts "FAIL: slack below zero after the ECO"
  exit 1
}
