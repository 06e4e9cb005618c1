source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/corner_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(TOP_BUILD)/route

# RESET AND SRAM INPUT DRIVERS
source [file dirname [info script]]/../reset_drivers.tcl
source [file dirname [info script]]/../reset_reach.tcl

# PARTITION DIODES
source [file dirname [info script]]/partition_diodes.tcl
global_connect
detailed_placement
check_placement -verbose

# CONGESTION
# A trial route on a copy tells whether the placement can route before any
# time goes into the real route.
source $::env(FASTROUTE_TCL)
set ::top_congestion_report $reports/congestion_trial.rpt
source $::env(TOP_CONGESTION_HOOK)

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design -cap_margin $::env(TOP_DESIGN_MARGIN) -slew_margin $::env(TOP_DESIGN_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
puts [format "after repair: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
core_clock_figures "global route" $reports/clock_global_route.txt
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/5_1_grt.odb
