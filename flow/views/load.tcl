set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)/$level
set work $::env(VIEWS_OUT)/work
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out $work

# ONE CORNER
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set srams [dict get {
  trg_lane {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
  trg_top {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
} $level]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# The top reads the partition's views of the same corner, as built just before it.
if {$level eq "trg_top"} {
  read_lef $::env(VIEWS_OUT)/trg_lane/trg_lane.lef
  read_liberty $::env(VIEWS_OUT)/trg_lane/trg_lane_$corner.lib
}

# ROUTED LAYOUT
read_def $::env(VIEWS_DEF)
