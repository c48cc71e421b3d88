# The tree's buffers and inverters switch in every cycle, so timing repair
# leaves their size and threshold voltage as the tree builder chose them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
      break
    }
  }
}
puts "clock tree cells kept: $kept"
