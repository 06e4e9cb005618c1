# CROSSTALK ON RESET NETS AND SRAM INPUTS
# laypnr's design repair estimates, from the extracted coupling of a routed layout, which nets ahead of set
# or reset pins or into blocks switching neighbours could flip (RSZ-9970). The repair runs in a scratch
# session on the final database, which is never written, and only its count is kept.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(CROSSTALK_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $::env(CROSSTALK_LIBS) {
  read_liberty $lib
}
read_db $::env(CROSSTALK_ODB)
read_sdc $::env(CROSSTALK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set block [ord::get_db_block]
proc guarded_drivers {block} {
  set drivers {}
  foreach net [$block getNets] {
    set driver ""
    set guarded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B} || (([string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock]) && [$iterm isInputSignal])} {
        incr guarded
      }
    }
    if {$guarded} {
      set names [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
      dict set drivers [$net getName] "$driver, $guarded guarded loads of [llength [$net getITerms]] ([lrange $names 0 2])"
    }
  }
  return $drivers
}
set before [guarded_drivers $block]
repair_design

# The nets ahead of reset pins or into the SRAMs whose driver the scratch repair changed.
set after [guarded_drivers $block]
dict for {net driver} $after {
  if {![dict exists $before $net]} {
    puts "crosstalk new net $net: $driver"
  } elseif {[dict get $before $net] ne $driver} {
    puts "crosstalk changed net $net: [dict get $before $net] -> $driver"
  }
}
