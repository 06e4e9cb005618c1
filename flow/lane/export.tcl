set out $::env(LANE_OUT)
read_db $::env(LANE_ODB)
set block [ord::get_db_block]

# PLACED DATABASE
write_def $out/trg_lane.def
write_verilog $out/trg_lane.v

# EQUIVALENCE COPY
# The stitched scan outputs have no counterpart in the RTL, so the copy for the equivalence check drops them.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out/trg_lane_eq.v
