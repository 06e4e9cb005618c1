# CORE TREE
# laypnr's builder spends skew on setup slack unless -max_skew bounds it. It balances a clock through its
# gates only when it finds the clock nets itself, so no -clk_nets is given, and -no_gate_clones keeps the
# test multiplexers at the clock roots single.
clock_tree_synthesis \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(TOP_CTS_MAX_SKEW) -no_gate_clones
