set out $::env(TOP_SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# Standard cells first, since the first library sets the units, then the
# SRAMs and the partition's slow timing view.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $::env(LANE_VIEWS)/trg_lane_slow.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELLS
# Scan flops are left for the swap after the floorplan.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(TOP_SYNTH_THREADS)

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The partition stays an instance of its hardened view.
read_rtl -top trg_top -blackbox trg_lane {*}$::env(TOP_SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(TOP_SYNTH_SDC)
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/trg_top.v

set logic 0
set buffers 0
set flops 0
set logic_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} continue
  if {[get_property $cell is_buffer]} {
    incr buffers
    continue
  }
  incr logic
  set logic_area [expr {$logic_area + [get_property $cell area]}]
  if {[string match sg13g2_dfr* [get_property $cell ref_name]]} {
    incr flops
  }
}
set summary [open $out/counts.txt w]
puts $summary "logic_cells $logic"
puts $summary "buffers $buffers"
puts $summary "flops $flops"
puts $summary [format "logic_area_um2 %.1f" $logic_area]
close $summary
