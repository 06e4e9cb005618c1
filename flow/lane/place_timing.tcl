set corner $::env(LANE_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ONE CORNER
set suffix [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_[lindex $suffix 0].lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_[lindex $suffix 1].lib
}
read_db $::env(LANE_ODB)
read_sdc $::env(LANE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# SUMMARY
# Clocks are ideal at this stage, so hold is only a preview of the work after the clock tree.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [format "placed %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f, cells %d" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength [get_cells *]]]
puts $summary

# REPORTS
set report [open $::env(LANE_OUT)/timing_$corner.txt w]
puts $report $summary
close $report
report_checks -path_delay max -format end -group_path_count 3 >> $::env(LANE_OUT)/timing_$corner.txt
report_checks -path_delay min -format end -group_path_count 3 >> $::env(LANE_OUT)/timing_$corner.txt
report_checks -path_delay max -fields {fanout cap slew} >> $::env(LANE_OUT)/timing_$corner.txt
report_checks -path_delay min -fields {fanout cap slew} >> $::env(LANE_OUT)/timing_$corner.txt
