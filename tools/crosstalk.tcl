# CROSSTALK ON RESET NETS AND SRAM INPUTS
# laypnr's design repair estimates which nets ahead of set or reset pins or into blocks switching neighbours
# could flip (RSZ-9970). The script extracts the routed layout first, but the repair logs that it estimates
# its parasitics from the placement (EST-0328), so whether the extracted coupling enters the estimate was
# not established. The repair runs in a scratch
# session on the final database, which is never written, and only its count is kept. The estimate passes
# over cells and nets that are held (dont_touch), which the flow sets on every reset driver and net, so the
# scratch session frees them all first: with them held, a bad input of 20 reset tree drivers cut down to
# the unit strength counted 0 nets, and with them freed 8.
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
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# The nets of the reset trees: those that reach a reset or set pin through buffers and inverters alone.
set tree {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      dict set tree [$net getName] 1
      break
    }
  }
}
set frontier [dict keys $tree]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} continue
      set above [[[$iterm getInst] findITerm A] getNet]
      if {$above eq "NULL" || [$above getSigType] in {POWER GROUND CLOCK} || [dict exists $tree [$above getName]]} continue
      dict set tree [$above getName] 1
      lappend next [$above getName]
    }
  }
  set frontier $next
}

proc guarded_drivers {block tree} {
  set drivers {}
  foreach net [$block getNets] {
    set driver ""
    set guarded [dict exists $tree [$net getName]]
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
set before [guarded_drivers $block $tree]
repair_design

# The nets of the reset trees or into the SRAMs and partitions whose driver the scratch repair changed.
set after [guarded_drivers $block $tree]
dict for {net driver} $after {
  if {![dict exists $before $net]} {
    puts "crosstalk new net $net: $driver"
  } elseif {[dict get $before $net] ne $driver} {
    puts "crosstalk changed net $net: [dict get $before $net] -> $driver"
  }
}
