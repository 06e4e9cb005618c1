# NETLIST FOR THE EQUIVALENCE CHECK
# The stitched scan outputs have no counterpart in the RTL, so the copy of the routed netlist that the
# equivalence check reads drops them, as the partition's copy does.
read_db $::env(TOP_EQ_ODB)
set block [ord::get_db_block]
set dropped 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr dropped
  }
}
if {$dropped == 0} {
  error "no scan_out port found in $::env(TOP_EQ_ODB)"
}
write_verilog $::env(TOP_EQ_NETLIST)
puts "equivalence netlist: $dropped scan outputs dropped"
