# M4 runs parallel to the M2 rails in this kit, so the grid builder cannot
# stack the rails up to M5 near an M4 strap and stops on unrepaired channels
# (PDN-0179). The M4 straps are drawn here instead, once the grid is built.
# Each lies on the M4 track nearest to a rail of its own net, so it takes in
# that rail's stacked vias and reaches every M5 strap of the net through them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m4 [$tech findLayer M4]
set units [$block getDbUnitsPerMicron]
set strap_width [expr {round(0.12 * $units)}]
set strap_pitch [expr {round(5.4 * $units)}]
set core [$block getCoreArea]

# rail heights by net
set rails {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict set rails $name [expr {([$box yMin] + [$box yMax]) / 2}] 1
      }
    }
  }
}

# M4 tracks
set tracks [$block findTrackGrid $m4]
set track_y [lsort -integer [$tracks getGridY]]
proc nearest_track {y tracks} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $y) < abs($best - $y)} {
      set best $track
    }
  }
  return $best
}

# A VDD strap at each pitch and a VSS strap on the rail above it, starting
# half a pitch in from the core's lower edge.
set vdd_rails [lsort -integer [dict keys [dict get $rails VDD]]]
set vss_rails [lsort -integer [dict keys [dict get $rails VSS]]]
set next [expr {[$core yMin] + $strap_pitch / 2}]
set straps 0
foreach rail $vdd_rails {
  if {$rail < $next} {
    continue
  }
  set below [lsearch -integer -sorted -bisect $vss_rails $rail]
  set above [lindex $vss_rails [expr {$below + 1}]]
  if {$above eq "" || $above > [$core yMax]} {
    break
  }
  foreach name {VDD VSS} center [list $rail $above] {
    set y [nearest_track $center $track_y]
    set swire [lindex [[$block findNet $name] getSWires] 0]
    odb::dbSBox_create $swire $m4 [$core xMin] [expr {$y - $strap_width / 2}] \
      [$core xMax] [expr {$y + $strap_width / 2}] STRIPE
    incr straps
  }
  set next [expr {$rail + $strap_pitch}]
}
puts "M4 straps: $straps"
