# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read once more, as written, to catch patterns that find no object.
with_output_to_variable messages { read_sdc $::env(LANE_SDC) }
set unmatched {}
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend unmatched $line
  }
}
if {[llength $unmatched]} {
  puts [join $unmatched "\n"]
  error "constraints: [llength $unmatched] commands match nothing"
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "constraints: check_setup found unconstrained or unclocked points"
}
puts "constraints: every pattern matched and every endpoint is constrained"
