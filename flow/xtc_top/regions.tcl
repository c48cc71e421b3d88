# The placer keeps every cell that is not in a region out of it, so the
# gates, which synthesis leaves without a hierarchical name, must join the
# region of their neighbours.
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]

proc make_region {name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}

foreach name $floorplan(regions) {
  set group($name) [make_region $name $floorplan(region,$name)]
}

# The alignment registers of a row hop east along the channel below it, each
# stage at its share of the way, because the placer alone bunches a chain of
# registers between two fixed ends.
set stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $floorplan(region_pattern) $name -> strip] && $strip eq "channel"
      && [regexp $floorplan(row_pattern) $name -> row] && [regexp $floorplan(stage_pattern) $name -> stage]} {
    dict lappend stages $row,$stage $inst
  }
}
set last_stage 0
foreach key [dict keys $stages] {
  set last_stage [expr {max($last_stage, [lindex [split $key ,] 1])}]
}
lassign $floorplan(row_span) west east
foreach key [dict keys $stages] {
  lassign [split $key ,] row stage
  set x [expr {$west + ($east - $west) * $stage / ($last_stage + 1.0)}]
  lassign [lindex $floorplan(row_channels) $row] y0 y1
  set half [expr {$floorplan(hop_box) / 2}]
  set group(align$row.$stage) [make_region align$row.$stage [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]]
  foreach inst [dict get $stages $key] {
    $group(align$row.$stage) addInst $inst
  }
}

# registers and clock gates by name
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE" || [$inst getGroup] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  set strip ""
  if {[regexp $floorplan(centre_pattern) $name]} {
    set strip centre
  } elseif {[regexp $floorplan(region_pattern) $name -> strip] && $strip eq "channel"} {
    set strip [expr {[regexp $floorplan(column_pattern) $name -> column] ? "column$column" : ""}]
  }
  if {$strip ne ""} {
    $group($strip) addInst $inst
  } elseif {![string match {*.*} $name]} {
    lappend free $inst
  }
}

# A gate joins the region of its loads where these all lie in one, else that
# of its drivers where these all lie in one, and else stays free.
proc region_of_neighbours {inst outputs} {
  set regions {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}
        || [$iterm isOutputSignal] != $outputs} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == $outputs} {
        continue
      }
      set other_group [[$other getInst] getGroup]
      if {$other_group ne "NULL"} {
        dict set regions [$other_group getName] 1
      }
    }
  }
  if {[dict size $regions] == 1} {
    return [dict keys $regions]
  }
  return ""
}

foreach outputs {1 0} {
  set changed 1
  while {$changed} {
    set changed 0
    set still_free {}
    foreach inst $free {
      set strip [region_of_neighbours $inst $outputs]
      if {$strip ne ""} {
        $group($strip) addInst $inst
        set changed 1
      } else {
        lappend still_free $inst
      }
    }
    set free $still_free
  }
}

foreach name [lsort [array names group]] {
  puts [format "region %-8s %5d instances" $name [llength [$group($name) getInsts]]]
}
puts "outside regions: [llength $free] instances"
