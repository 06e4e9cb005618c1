set corner $::env(LANE_CORNER)
set views $::env(LANE_VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ONE CORNER
set suffix [dict get {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_[lindex $suffix 0].lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_[lindex $suffix 1].lib
}
read_db $::env(LANE_ODB)

# CONSTRAINTS WITHOUT DRIVERS
# The driving cells would be counted into every arc of the model, so they are left out here.
set source [open $::env(LANE_SDC)]
set filtered [open $views/trg_lane_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
set ::clock_tree_built 1
read_sdc $views/trg_lane_views.sdc
set_propagated_clock [all_clocks]

set ::env(EXTRACT_CORNER) $corner
source [file dirname [info script]]/../extract_corner.tcl

# VIEWS
write_timing_model -library_name trg_lane_$corner $views/trg_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/trg_lane.lef
}
report_checks -path_delay max -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
