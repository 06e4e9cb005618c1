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
# The clock gate with test enable is allowed because the RTL instantiates it, and synthesis infers no gate.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(TOP_SYNTH_THREADS)

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Logic is optimised across module borders and then grouped back into its
# modules, so that the flat netlist names every cell after its unit.
set_keep_hierarchy -all -across

# DESIGN
# The partition stays an instance of its hardened view.
read_rtl -top trg_top -blackbox trg_lane {*}$::env(TOP_SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(TOP_SYNTH_SDC)
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_netlist -flat -paths $out/trg_top.v

# UNIT COUNTS
# A cell belongs to the unit named by the first part of its path. Cells of
# the top module itself (reset retiming, clock and reset muxes, port
# buffers) are counted as glue.
set units {}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} continue
  set name [get_property $cell full_name]
  set unit glue
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> prefix]} {
    set unit $prefix
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {logic 0 buffers 0 flops 0 area 0.0}
  }
  if {[get_property $cell is_buffer]} {
    dict set units $unit buffers [expr {[dict get $units $unit buffers] + 1}]
    continue
  }
  dict set units $unit logic [expr {[dict get $units $unit logic] + 1}]
  dict set units $unit area [expr {[dict get $units $unit area] + [get_property $cell area]}]
  if {[string match sg13g2_dfr* [get_property $cell ref_name]]} {
    dict set units $unit flops [expr {[dict get $units $unit flops] + 1}]
  }
}

set summary [open $out/counts.txt w]
set unit_table [open $out/unit_counts.txt w]
puts $unit_table [format "%-20s %8s %8s %8s %12s" unit logic flops buffers area_um2]
set total {logic 0 buffers 0 flops 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $unit_table [format "%-20s %8d %8d %8d %12.1f" $unit \
    [dict get $row logic] [dict get $row flops] [dict get $row buffers] [dict get $row area]]
  foreach key {logic buffers flops area} {
    dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
  }
}
puts $unit_table [format "%-20s %8d %8d %8d %12.1f" total \
  [dict get $total logic] [dict get $total flops] [dict get $total buffers] [dict get $total area]]
close $unit_table
puts $summary "logic_cells [dict get $total logic]"
puts $summary "buffers [dict get $total buffers]"
puts $summary "flops [dict get $total flops]"
puts $summary [format "logic_area_um2 %.1f" [dict get $total area]]
close $summary
