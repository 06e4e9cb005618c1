source $::env(LANE_DIR)/scan_enable_tree.tcl
source $::env(LANE_DIR)/../fanout_trees.tcl
