# CLOCK TREE OPTIONS
# The partition's tree hook and the stage's own tree of the capture branch, with the layout tool's skew
# bound. The partition's flow settings include this file.
export LANE_CTS_HOOK = $(LANE_ROOT)/tools/lane_cts.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew $(LANE_MAX_SKEW) -clk_nets {lane_clk_capture}
