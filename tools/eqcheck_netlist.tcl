read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# The RTL ties the scan outputs low and the chains drive them, so both sides
# of the proof leave them out.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(CANDIDATE)
