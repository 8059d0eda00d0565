# Netlist of the placed slice for the equivalence check
# The scan outputs are removed, since the RTL ties them low and the chains now drive them.
# Tap cells carry no logic and are left out.

read_db $::env(ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
