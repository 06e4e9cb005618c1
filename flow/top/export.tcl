read_db $::env(RESULTS_DIR)/3_place.odb
file mkdir $::env(TOP_BUILD)/placed
write_def $::env(TOP_BUILD)/placed/trg_top.def
write_verilog $::env(TOP_BUILD)/placed/trg_top.v
