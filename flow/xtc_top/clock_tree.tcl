# The trunk and the H-tree are placed here and kept. The tree builder then
# makes only the local trees, first behind the clock gates and then under the
# 16 leaves, where it balances the top's registers against the insertion delay
# that each tile's model gives.
source $::env(TOP_FLOORPLAN_TCL)
source [file join [file dirname [info script]] .. common power.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

# one buffer of the trunk or H-tree at a point on the rows, driving a net of its own
proc clock_buffer {name point input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
  lassign $point x y
  set x [expr {round($x * $dbu) - [$master getWidth] / 2 - [$core xMin]}]
  set y [expr {round($y * $dbu) - [$core yMin]}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[$core xMin] + $x / [$site getWidth] * [$site getWidth]}] \
    [expr {[$core yMin] + $y / [$site getHeight] * [$site getHeight]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set clock [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# trunk along the south strip, then north up the middle channel
lassign $floorplan(clock_pin) pin_x pin_y
lassign $floorplan(clock_level,0) root
lassign $root root_x root_y
set south_y [expr {([$core yMin] + [$site getHeight]) / double($dbu)}]
set path [list [list $pin_x $south_y] [list $root_x $south_y] [list $root_x $root_y]]
set trunk {}
set clock_cells {}
set net $clock
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($leg / $::env(TOP_CLOCK_REPEAT))))}]
  for {set step 0} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set point [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    set name clock_trunk_[llength $trunk]
    set net [clock_buffer $name $point $net]
    lappend trunk $net
    lappend clock_cells $name
  }
}

# H-tree, level by level from the root; each node is driven by the nearest
# node of the level above
set tree {}
set drivers [list [list $root $net]]
for {set level 0} {$level < $floorplan(clock_levels)} {incr level} {
  set nodes {}
  set index 0
  foreach point $floorplan(clock_level,$level) {
    set best ""
    foreach driver $drivers {
      lassign [lindex $driver 0] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best [lindex $driver 1]
        set best_distance $distance
      }
    }
    set output [clock_buffer clock_h${level}_$index $point $best]
    lappend clock_cells clock_h${level}_$index
    lappend nodes [list $point $output]
    lappend tree $output
    incr index
  }
  set drivers $nodes
}

# sinks move to their nearest leaf
set leaves {}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set point [list [expr {double([[$iterm getBBox] xMin]) / $dbu}] [expr {double([[$iterm getBBox] yMin]) / $dbu}]]
  } else {
    set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set best ""
  foreach driver $drivers {
    lassign [lindex $driver 0] leaf_x leaf_y
    set distance [expr {abs($leaf_x - [lindex $point 0]) + abs($leaf_y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $driver 1]
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict incr leaves [$best getName]
}
dict for {leaf count} $leaves {
  puts "clock leaf $leaf: $count sinks"
}

# The trunk and the H-tree keep their buffers and get twice the width and
# spacing on M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net [concat $trunk [lrange $tree 0 end-[llength $drivers]]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
foreach name $clock_cells {
  set_dont_touch [get_cells $name]
}

# trees behind the clock gates
# These are built ahead of the leaf trees, so that the leaf trees see the time
# behind each gate and balance it against the free registers and the tiles.
# Built in the same pass as the leaves, every gated branch came out 70 to
# 250 ps later than its neighbours.
set clusters {}
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
  lappend clusters -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  lappend clusters -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}

set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated -sink_clustering_enable {*}$clusters -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST)

# leaf trees and hclk, built by the flow's own step
set local [lmap driver $drivers {[lindex $driver 1] getName}]
lappend local [[[$block findBTerm hclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $local -sink_clustering_enable {*}$clusters -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST)]
puts "clock trunk [llength $trunk] buffers, H-tree [llength $tree] buffers, [llength $gated] gated trees, [llength $local] leaf trees"
