# A tile's row and column follow from the top scan inputs that feed its
# chains (tile t = 4v + a owns chains 6t to 6t+5), so no instance name is
# assumed.
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $floorplan(tile_chains)
set columns $floorplan(columns)

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $floorplan(tile_master)} {
    continue
  }
  lassign $floorplan(tile_size) width height
  if {[$master getWidth] != round($width * $dbu) || [$master getHeight] != round($height * $dbu)} {
    error "tile abstract is [$master getWidth] x [$master getHeight], the floorplan was made for $width x $height um"
  }
  # The chain input passes the gate that holds it still outside shift.
  set bit ""
  set net [[$inst findITerm {scan_in[0]}] getNet]
  if {$net ne "NULL" && ![regexp {^scan_in\\?\[(\d+)\\?\]$} [$net getName] -> bit]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        set source [$input getNet]
        if {[$input isInputSignal] && $source ne "NULL"
            && [regexp {^scan_in\\?\[(\d+)\\?\]$} [$source getName] -> bit]} {
          break
        }
      }
    }
  }
  if {$bit eq ""} {
    error "tile [$inst getName]: scan_in\[0\] does not come from a top scan input"
  }
  set tile [expr {$bit / $chains}]
  set row [expr {$tile / $columns}]
  set column [expr {$tile % $columns}]
  set x [lindex $floorplan(column_x) $column]
  set y [lindex $floorplan(row_y) $row]

  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "tile %-40s row %d column %d at %.3f %.3f" [$inst getName] $row $column $x $y]
  incr placed
}

if {$placed != [llength $floorplan(column_x)] * [llength $floorplan(row_y)]} {
  error "placed $placed tiles, the floorplan has [llength $floorplan(column_x)] x [llength $floorplan(row_y)]"
}
