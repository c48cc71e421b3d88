read_db $::env(DB)

set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]

# The grid names only its M9 straps as supply pins, and the abstract would
# block M8 and M9 over the whole die. Here, in this session alone, the M8
# straps become pins as well and the grid's shapes on M8 and M9 are dropped,
# so that both layers carry supply pins and nothing else, as in the layout.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set layer [expr {$via eq "NULL" ? [[$box getTechVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] in {M8 M9}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(LEF)
