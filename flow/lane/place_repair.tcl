set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results $::env(LANE_RESULTS)

# SLOW CORNER
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/3_5_place_dp.odb
read_sdc $::env(LANE_SDC)
source [file dirname [info script]]/check_constraints.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# SETUP REPAIR
# Hold is left for after the clock tree, where the real insertion delays are known.
repair_timing -setup -skip_pin_swap

# PORT BUFFERS
# Lane inputs keep the capture cluster's own placement, and clocks, resets and test controls have their
# own trees.
set ::env(PORT_BUFFER_SKIP) {lane_clk lane_rst_n lane_data* lane_frame lane_sync core_clk core_rst_n scan_en test_mode}
set ::env(PORT_BUFFER_CELL) sg13g2_buf_4
set ::env(PORT_BUFFER_REACH) 20.0
source [file dirname [info script]]/../port_buffers.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/3_6_place_repair.odb
