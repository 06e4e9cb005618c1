TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = trg_top
export DESIGN_NICKNAME = trg_top
export PLATFORM = ihp-sg13g2

# INPUTS
export TOP_BUILD ?= $(PROJECT_ROOT)/build/top
export SDC_FILE = $(PROJECT_ROOT)/constraints/trg_top_func.sdc
export TOP_SCAN_FREE = 1
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/trg_top.v

# MACROS
# The lane partition comes as the abstract and the per-corner timing views
# that the partition flow writes from its placed database.
export LANE_VIEWS ?= $(PROJECT_ROOT)/build/lane/views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(LANE_VIEWS)/trg_lane.lef
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
                        $(wildcard $(LANE_VIEWS)/trg_lane.gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(LANE_VIEWS)/trg_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(LANE_VIEWS)/trg_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(wildcard $(LANE_VIEWS)/trg_lane_typ.lib)
export CORNERS = slow fast

# FLOORPLAN
# The outline is derived from the partition abstract and the top's cell area
# by outline.tcl, which writes DIE_AREA and CORE_AREA here.
-include $(TOP_BUILD)/outline.mk
export TOP_UTILIZATION = 0.53
export TOP_HALO = 20
export TOP_PARTITION_LIFT = 20
export TOP_EAST_CHANNEL = 100
export TOP_ASPECT = 2.5
# The routed top of signoff-6 held 997,708 um2 of cells (57.8% of 1,726,139
# um2 free) against 788,148 um2 synthesized with scan flops, a growth of 1.27
# that the strong reset drivers and the reset trees' leaves of 4 pins brought
# (1.16 in signoff-3, before them), so the band is sized for that growth.
export TOP_CELL_GROWTH = 1.27
export TOP_BAND_HEIGHT ?=
# Partition plus channel is ten strap pitches (964.8 um), which is also a
# whole number of 0.48 um Metal2 pitches, so every copy stays on the tracks.
export TOP_STRAP_PITCH = 96.48
export TOP_COPY_PITCHES = 10
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(TOP_HALO) $(TOP_HALO)
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_joins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_CHAINS = 16
export TOP_SCAN_FIRST_BIT = 40
export TOP_SCAN_MAX_LENGTH = 500
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/fanout_trees.tcl
export TREE_PORTS = scan_en
export RESET_TREE_DRIVERS = *reset_mux*
export RESET_TREE_PINS = 0
export TREE_LEAF_FANOUT = 8
export RESET_LEAF_FANOUT = 4
export RESET_REACH = 400
export RESET_WIDE_SPAN = 500
export TREE_BRANCH_FANOUT = 4

# CLOCK TREE
export TOP_CTS_CLUSTER_SIZE = 8
export TOP_CTS_CLUSTER_DIAMETER = 60
export TOP_CTS_MAX_SKEW = 0.3
export TOP_SHIFT_SDC = $(PROJECT_ROOT)/constraints/trg_top_shift.sdc
export TOP_LANE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/trg_lane_shift.sdc
# Plain buffers slow down between corners about as the core tree does. Delay
# cells slowed 2.4 times from fast to slow and left one lane outside the fast
# window whatever their count.
export TOP_TEST_CLOCK_CELL = sg13g2_buf_1
# The SRAM inputs need 0.1 ns of hold at the fast corner. The routed repair's
# own extraction reads short nets up to 34 ps optimistic for hold against
# sign-off's (extraction-1), so 0.15 ns is kept in hand.
export HOLD_SLACK_MARGIN = 0.15
# The repair on extracted wires reads nominal capacitance, 12% below sign-off's
# slow corner. On the signoff-3 layout its view was up to 0.515 ns better than
# sign-off's, on the command decoder's long nets, so setup repair keeps 0.55 ns
# in hand. The design repair keeps capacitance and slew 15% under their limits.
export TOP_SETUP_MARGIN = 0.55
export TOP_DESIGN_MARGIN = 15

# ROUTE AND FILL
export TOP_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# REPORTS
export SKIP_REPORT_METRICS = 1

# TOP STEPS
.PHONY: do-top-outline do-top-cuts do-top-repair do-top-timing do-top-export do-top-cts do-top-test-clock do-top-grt do-top-route do-top-fill do-top-final
do-top-outline:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/outline.tcl

do-top-cuts:
	$(OPENROAD_CMD) $(PROJECT_ROOT)/scripts/count_cuts.tcl

do-top-repair:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/place_repair.tcl

do-top-timing:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/placed_timing.tcl

do-top-export:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/export.tcl

do-top-cts:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/cts.tcl

do-top-test-clock:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/test_clock.tcl

do-top-grt:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/global_route.tcl

do-top-route:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/detail_route.tcl

do-top-fill:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/fill.tcl

do-top-final:
	$(OPENROAD_CMD) $(TOP_FLOW_DIR)/final.tcl
