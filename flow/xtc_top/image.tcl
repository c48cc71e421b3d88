foreach lef [concat [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_*.lef] \
    [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef] $::env(LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The display controls need a window, so the grid's wires are dropped from
# the session instead, to show the cells under them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution 0.4 $::env(PNG)
