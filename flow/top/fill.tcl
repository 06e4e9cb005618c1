read_db $::env(RESULTS_DIR)/5_2_route.odb

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
