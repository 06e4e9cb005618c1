source [file dirname [info script]]/load.tcl

# MODE CONSTRAINTS
# The port budgets are resolved against this layout's clock trees, on the slow corner's SPEF view, and
# written out as plain SDC, so that the view no longer sources the sign-off helper.
read_spef $out/${level}_$corner.spef
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $out/${level}_$mode.sdc
puts "constraints $level $mode: $out/${level}_$mode.sdc"
