export DESIGN_NAME = trg_lane
export DESIGN_NICKNAME = trg_lane
export PLATFORM = ihp-sg13g2

export LANE_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
LANE_ROOT := $(abspath $(LANE_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# SYNTHESIS
# The netlist is made outside the flow, so the flow's own synthesis never runs.
export SYNTH_NETLIST_FILES ?= $(LANE_ROOT)/build/lane/synth/trg_lane.v
export SDC_FILE = $(LANE_ROOT)/constraints/trg_lane_func.sdc
export LANE_SDC = $(SDC_FILE)
export LANE_SCAN_FREE = 1

# LIBRARIES
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(LANE_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(LANE_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(LANE_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(LANE_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# FLOORPLAN
# The core holds the placed cells at 53% beside the SRAMs and their full halos. The width plus one 38.4 um
# channel is ten TopMetal1 pitches of 96.48 um and a whole number of Metal2 pitches, so that the straps and
# tracks of all four copies line up with the top's, and it is chosen so that the block comes out at 2.5:1.
# The height takes up the rounding to whole rows.
export DIE_AREA = 0 0 926.4 1077.3
export CORE_AREA = 4.8 3.78 921.44 1073.52
export LANE_UTILIZATION = 53
export LANE_STRAP_PITCH = 96.48
export LANE_HALO = 20
export MAKE_TRACKS = $(LANE_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LANE_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_SYNTH_TCL = $(LANE_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(LANE_DIR)/scan_swap.tcl

# MACROS AND PINS
export MACRO_PLACE_HALO = $(LANE_HALO) $(LANE_HALO)
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LANE_DIR)/pin_place.tcl
export TAPCELL_TCL = $(LANE_DIR)/tapcell.tcl

# POWER GRID
export PDN_TCL = $(LANE_DIR)/pdn.tcl
export POST_PDN_TCL = $(LANE_DIR)/check_supply.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/scan_stitch.tcl
export LANE_SCAN_CHAINS = 10
export LANE_SCAN_MAX_LENGTH = 500
export PRE_RESIZE_TCL = $(LANE_DIR)/trees.tcl
export LANE_SCAN_ENABLE_FANOUT = 8

# Reset trees by location: leaves of four pins within 200 um of their driver.
export TREE_PORTS =
export RESET_TREE_DRIVERS = u_capture.u_reset_sync.u_bypass
export RESET_TREE_PINS = 32
export TREE_LEAF_FANOUT = 8
export RESET_LEAF_FANOUT = 4
export TREE_BRANCH_FANOUT = 4
export RESET_REACH = 200
export RESET_WIDE_SPAN = 500

# REPAIR
# The SRAM inputs need 0.1 ns of hold margin, and one margin serves every endpoint in the functional mode.
# The shift-mode pads on the lane FIFO crossings are repaired at the tree with 0.15 ns, because the setup
# repair after global routing sizes cells on the read word's paths, which it shares.
export HOLD_SLACK_MARGIN = 0.1
export LANE_SHIFT_HOLD_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0

# The design repairs keep capacitance and slew 20% inside the Liberty limits. The extracted load of a scan
# net of 556 um from the framer's expected register came to 328 fF against the 300 fF limit.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# CLOCK TREE
# Leaves drive at most 8 sinks, the library's fanout limit. The branch hook builds the core tree and the
# lane FIFO branch through their clock gates, the stage then builds the capture branch from its list, and
# repair runs from the post hook once the SDC has been read again with the tree.
export PRE_CTS_TCL = $(LANE_DIR)/clock_branches.tcl
export LANE_MAX_SKEW = 0.15
# The core tree and the lane FIFO branch aim at 0.15 ns of slew at the register clock pins, 2% of the
# core period, in place of the builder's own 84 ps from the library. It adds about 30 ps to a flop's
# clock-to-output delay at the slow corner, and the weaker leaves save about 1.2 mW. The capture branch
# keeps the builder's aim, because its edge sets the data eye.
export LANE_CLOCK_SLEW = 0.15
include $(LANE_ROOT)/tools/lane_cts.mk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_DIR)/cts_repair.tcl

# ROUTING
# Before global routing the reset nets get strong drivers again, and repeaters for any pin that placement
# left beyond the reach. Decap cells break rule M1.b of the kit's deck, so the rows are filled with plain
# fill cells.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_DIR)/port_diodes.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
