set block [ord::get_db_block]

# SUPPLY PINS
# Every supply pin of every cell and macro must sit on VDD or VSS.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  puts [join [lrange $open 0 19] "\n"]
  error "supply: [llength $open] supply pins are not on a supply net"
}

# GRID CONNECTIVITY
# Each net must form one connected grid from its TopMetal1 block pins down to every rail and macro pin.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "supply: no block pin for $net"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        error "supply: a $net block pin lies on [[$box getTechLayer] getName], not TopMetal1"
      }
    }
  }
  if {[catch { check_power_grid -net $net -floorplanning } message]} {
    error "supply: $net grid is not connected: $message"
  }
}
puts "supply: every supply pin is connected, VDD and VSS grids are whole"
