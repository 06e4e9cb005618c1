set corner $::env(TOP_CORNER)

# ONE CORNER
# The partition's view of this corner is the only one loaded, since with
# several loaded every view takes the slow clock to output.
set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_6_place_repair.odb
# The functional mode as sign-off reads it, with the shift enable held low.
set ::env(TOP_SCAN_FREE) 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
# Clocks are ideal at this stage, so hold is only a preview of the work
# after the clock tree.
set summary [format "placed %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f, cells %d" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
  [llength [get_cells *]]]
puts $summary

# REPORTS
set report $::env(TOP_BUILD)/placed/timing_$corner.txt
set out [open $report w]
puts $out $summary
close $out
report_checks -path_delay max -format end -group_path_count 5 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
