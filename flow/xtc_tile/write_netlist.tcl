# The scan outputs are compared in no functional mode, so this copy of the
# netlist leaves them out, as the reference does.
read_db $::env(DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST)
