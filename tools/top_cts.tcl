# CORE TREE
# laypnr's builder spends skew on setup slack unless -max_skew bounds it.
clock_tree_synthesis -clk_nets $::top_tree_root \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(TOP_CTS_MAX_SKEW)
