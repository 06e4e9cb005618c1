source [file dirname [info script]]/load.tcl

# CORNER EXTRACTION
# Sign-off's extraction, written as this corner's SPEF view, which the timing model session then reads.
set ::env(EXTRACT_CORNER) $corner
set ::env(EXTRACT_SPEF) $out/${level}_$corner.spef
source $::env(VIEWS_EXTRACT_SCRIPT)
