set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set picture $::env(TOP_PICTURE)

# PLACED DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_lef/$macro.lef
}
read_lef $::env(LANE_VIEWS)/trg_lane.lef
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# PICTURE
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# An offscreen session has no view to fit, so without -area the image is
# empty and is not written (GUI-0078).
file delete $picture
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  -width $::env(TOP_PICTURE_WIDTH) $picture
if {![file exists $picture]} {
  error "picture: $picture was not written"
}
