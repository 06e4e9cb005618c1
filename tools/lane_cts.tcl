# CORE TREE AND FIFO BRANCH
# laypnr's tree builder spends skew on setup slack unless -max_skew bounds it, and -max_slew gives the slew
# that its leaves aim at in place of its own from the library. Only buffers are offered, because the stage
# clones every inverter that drives registers once this tree stands: with inverter leaves, one layout got
# a leaf for each of its 2,836 gated flops, fanouts of 52 and about 4 mW more.
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(LANE_MAX_SKEW) -max_slew $::env(LANE_CLOCK_SLEW) \
  -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
