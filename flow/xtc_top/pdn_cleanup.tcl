# The tiles' grid leaves a thin M8 strip of each net in the channel below
# each tile row, between the channel's pair of mesh straps and under 1.0 um
# (the M8 spacing for wide wires) from the strap of the other net. Such strips
# are removed with the vias that land on them, because the pair already joins
# the channel's M5 straps.
set block [ord::get_db_block]
set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

proc m8_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set removed 0
foreach name {VDD VSS} other {VSS VDD} {
  set others [m8_boxes [$block findNet $other]]
  foreach swire [[$block findNet $name] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      foreach neighbour $others {
        if {[$neighbour xMax] > [$box xMin] && [$neighbour xMin] < [$box xMax]
            && [$neighbour yMin] < [$box yMax] + $clearance && [$neighbour yMax] > [$box yMin] - $clearance
            && [$box dy] < [$neighbour dy]} {
          lappend doomed $box
          break
        }
      }
    }
    foreach strip $doomed {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box xMax] > [$strip xMin] && [$box xMin] < [$strip xMax]
            && [$box yMax] > [$strip yMin] && [$box yMin] < [$strip yMax]} {
          set via [$box getBlockVia]
          set layers [expr {$via ne "NULL" ? [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] : {}}]
          if {"M8" in $layers} {
            odb::dbSBox_destroy $box
          }
        }
      }
      odb::dbSBox_destroy $strip
      incr removed
    }
  }
}
puts "M8 strips removed for spacing: $removed"
