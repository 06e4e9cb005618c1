# The kit has no tap or end cap cells, so only the rows under the macros and their halos go.
cut_rows -halo_width_x $::env(LANE_HALO) -halo_width_y $::env(LANE_HALO)
