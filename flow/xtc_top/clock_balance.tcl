# The leaf trees put the top's registers level with the latest register of
# each tile, as its model gives it. Each tile's clock pin is then delayed by
# buffers until the middle of its own register window meets the median of the
# top's registers, which takes the window's width off the array's skew.

# tile insertion delay against clock pin slew, rising edge, from the slow model
proc tile_insertion {text kind slew} {
  set start [string first "timing_type : ${kind}_clock_tree_path" $text]
  regexp -start $start {cell_rise\(([^)]*)\)} $text -> template
  regexp -start $start {values\("([^"]*)"\)} $text -> values
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set file [open $::env(TILE_LIB_SLOW)]
set tile_model [read $file]
close $file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# median arrival at the top's own core registers
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && [lsearch [get_property [get_property $pin clocks] name] clk] >= 0} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "top registers on clk: %d, arrival %.1f to %.1f ps, median %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]

set delay_cell $::env(TOP_TILE_DELAY_BUFFER)
set inserted 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set box [[$inst findITerm clk] getBBox]
  for {set step 0} {1} {incr step} {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set middle [expr {$arrival + ([tile_insertion $tile_model min $slew] + [tile_insertion $tile_model max $slew]) / 2}]
    if {$middle >= $target - 10.0 || $step == 6} {
      break
    }
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 1.0}]]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
      -buffer_name clock_tile_delay -net_name clock_tile_delay
    estimate_parasitics -placement
    incr inserted
  }
  puts [format "tile %s: clock pin %.1f ps, registers about %.1f ps, %d delay buffers" \
    [$inst getName] $arrival $middle $step]
}
puts "tile clock delay buffers: $inserted"
detailed_placement
