source flow/setup.tcl
read_stage $::env(STAGE)
set block [ord::get_db_block]

# FUNCTIONAL NETLIST
# The scan outputs are tied low until the chains are stitched, and the reference leaves them out, so
# this copy of the netlist drops their ports.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(OUT)
