# eqcheck takes the scan outputs off the reference, so they come off this copy too
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
