# The kit has no tap or end cap cells, so only the rows under the macros and their halos go.
cut_rows -halo_width_x $::env(LANE_HALO) -halo_width_y $::env(LANE_HALO)

# The capture flops are fixed only once the rows are cut, because a row that holds a placed cell is not
# cut and its rails would then run through the SRAM.
source $::env(LANE_DIR)/capture_place.tcl
