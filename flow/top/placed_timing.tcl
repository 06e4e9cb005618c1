# SLOW CORNER
# One corner a session, so the partition's slow view is the only one loaded.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
# The functional mode as sign-off reads it, with the shift enable held low.
set ::env(TOP_SCAN_FREE) 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# REPORTS
set report $::env(REPORTS_DIR)/top_placed_slow.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 1 -format end
puts [format "placed timing at the slow corner: worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
