source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set final $::env(TOP_BUILD)/final
file mkdir $final

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches from the
# database.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $final/trg_top.v
file copy -force $::env(RESULTS_DIR)/6_final.def $final/trg_top.def
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/6_final.sdc

# EXTRACTED TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set extract_script [file dirname [info script]]/../extract_corner.tcl
foreach corner {slow fast} {
  set ::env(EXTRACT_CORNER) $corner
  source $extract_script
}

set summary [open $final/timing.txt w]
foreach scene [sta::scenes] {
  set line [format "routed %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  puts $line
  puts $summary $line
}
close $summary
core_clock_figures "routed" $final/clock.txt
report_checks -path_delay max -format end -group_path_count 3 >> $final/timing.txt
report_checks -path_delay min -format end -group_path_count 3 >> $final/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final/timing.txt
