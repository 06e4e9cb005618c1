set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results $::env(LANE_RESULTS)

# ONE CORNER
# The shift constraints give the lane pin a window of its own at each corner, so each corner is repaired
# in a session of its own with that corner's window.
set corner $::env(LANE_HOLD_CORNER)
set suffix [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_[lindex $suffix 0].lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_[lindex $suffix 1].lib
}
read_db $results/$::env(LANE_HOLD_FROM).odb
set ::env(SIGNOFF_ROLE) $corner

# STRONG RESET DRIVERS
# The lane receivers' removal checks carry the shift window too, and the strong drivers speed up their
# reset by up to 0.4 ns. They are therefore put in before the pads are sized, and the pads go ahead of
# the held nets. The routing stage finds them in place and leaves them.
source [file dirname [info script]]/../reset_drivers.tcl

# SHIFT MODE
# In shift both clock ports carry scan_clk, so the lane FIFO crossings become hold paths from the lane pin
# to the later core pin. The functional constraints drop their hold checks, so the tree step never sees
# them and they get their own hold repair here.
set ::clock_tree_built 1
read_sdc $::env(LANE_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 5

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $results/$::env(LANE_HOLD_TO).odb
