# WIRE VALUES BY CORNER
# Sign-off times the slow corner with 12% more wire capacitance than the
# platform's values and the fast corner with 12% less. The estimates do the
# same, because long nets of the command decoder missed setup by 0.3 ns at
# sign-off when they were repaired at nominal values.
source $::env(PLATFORM_DIR)/setRC.tcl
set source [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_values [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line [split $platform_values "\n"] {
    if {![regexp {^(set_layer_rc -layer|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance]} continue
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}] -corner $corner" scaled
    eval $scaled
  }
}
