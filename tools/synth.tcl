set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# Standard cells first, since the first library sets the units, and the SRAMs last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELLS
# Scan flops are left for the swap after the floorplan. Latches, delay cells and the platform's barred cells stay out.
# The clock gate with test enable is allowed because the RTL instantiates it, and synthesis infers no gate.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Every register of the RTL keeps its flop and name, so that the register-level check of the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/$top.v

set logic 0
set buffers 0
set flops 0
set macros 0
set logic_area 0.0
set total_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  set total_area [expr {$total_area + $area}]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macros
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } else {
    incr logic
    set logic_area [expr {$logic_area + $area}]
    if {[string match sg13g2_dfr* $master]} {
      incr flops
    }
  }
}
set summary [open $out/counts.txt w]
puts $summary "logic_cells $logic"
puts $summary "buffers $buffers"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary [format "logic_area_um2 %.1f" $logic_area]
puts $summary [format "total_area_um2 %.1f" $total_area]
close $summary
