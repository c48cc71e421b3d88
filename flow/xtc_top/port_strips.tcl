# In the wide outline the strips beside the tiles leave no free rows near
# most pins, so the global placer, which keeps every cell outside a region
# that is not in it, put port buffers up to 28 um from their pins (run
# wide-1). Each port buffer now joins the strip that holds its pin, at the
# pin's height.
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set strip ""
  if {$pin_x <= [lindex $floorplan(region,west) 2]} {
    set strip west
  } elseif {$pin_x >= [lindex $floorplan(region,east) 0]} {
    set strip east
  } elseif {$pin_y >= [lindex $floorplan(region,north) 1]} {
    set strip north
  } else {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign $floorplan(region,$strip) x0 y0 x1 y1
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {min(max($pin_x, $x0), $x1 - $width)}]
    set y [expr {min(max($pin_y - $height / 2, $y0), $y1 - $height)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    [$block findGroup $strip] addInst $inst
    incr moved
  }
}
puts "port buffers moved into their strips: $moved"
