read_db $::env(RESULTS_DIR)/3_6_place_repair.odb
set block [ord::get_db_block]
set out $::env(TOP_BUILD)/placed
file mkdir $out

# SCAN CHAINS
# The chains are walked again after the repairs, which may have buffered them.
set ::top_scan_report $out/scan_chains.txt
source [file dirname [info script]]/scan_check.tcl

# PLACED DATABASE
write_def $out/trg_top.def
write_verilog $out/trg_top.v
