# A flop belongs to the root that its clock net reaches through buffers,
# inverters, gates and clock gates: a test mux or a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 16} {incr hop} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match *mux2* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    # A clock gate passes its CLK input on.
    set input [$inst findITerm CLK]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set net [$input getNet]
      continue
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set input $other
        break
      }
    }
    if {$input eq ""} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}
