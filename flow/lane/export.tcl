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

# PLACED TIMING
# Slow corner alone, with the functional constraints as sign-off reads them.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_sdc $::env(LANE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max > $out/timing_slow.txt
report_worst_slack -min >> $out/timing_slow.txt
report_tns >> $out/timing_slow.txt
report_checks -path_delay max -group_path_count 3 -format end >> $out/timing_slow.txt
report_checks -path_delay max -fields {fanout cap slew} >> $out/timing_slow.txt
