SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# LANE PARTITION
LANE_THREADS = 4
LANE_BUILD = build/lane
LANE_SUMS = $(LANE_BUILD)/sums
LANE_ORFS = $(LANE_BUILD)/orfs
LANE_RESULTS = $(LANE_ORFS)/results/ihp-sg13g2/trg_lane/base
LANE_VIEWS = $(LANE_BUILD)/views
LANE_NETLIST = $(LANE_BUILD)/synth/trg_lane.v
LANE_PLACED_DEF = $(LANE_BUILD)/placed/trg_lane.def
LANE_FUNC_SDC = constraints/trg_lane_func.sdc
LANE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
LANE_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/trg_lane.json'))['files']))")
LANE_HOOKS = $(addprefix flow/lane/,config.mk check_constraints.tcl scan_swap.tcl tracks.tcl fastroute.tcl)

.PHONY: lane-synth lane-place lane-views lane-eq lane-early lane-check FORCE

lane-synth: $(LANE_NETLIST)

lane-place: $(LANE_PLACED_DEF) $(LANE_VIEWS)/trg_lane.lef

lane-views: $(LANE_VIEWS)/trg_lane.lef

lane-eq: lane-eq-run

lane-early: $(LANE_PLACED_DEF)
	signoff run signoff/trg_lane.toml --early $(LANE_PLACED_DEF)

lane-check: $(LANE_PLACED_DEF)
	CHECK_DEF=$(LANE_PLACED_DEF) CHECK_CONFIG=flow/lane/config.mk FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_splash scripts/check_floorplan.tcl

# CONTENT SUMS
# A stage is redone when the sum of its inputs changes. The sum file is rewritten only then, so its date
# moves with the content and not with the inputs' dates.
define content_sum
$(LANE_SUMS)/$(1).sum: $(2) FORCE
	@mkdir -p $(LANE_SUMS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_sum,synth,$(LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl))
$(eval $(call content_sum,floorplan,$(LANE_NETLIST) $(LANE_FUNC_SDC) $(LANE_HOOKS)))
$(eval $(call content_sum,macros,$(LANE_RESULTS)/2_1_floorplan.odb flow/lane/macro_place.tcl flow/lane/check_macros.tcl flow/lane/pin_place.tcl))
$(eval $(call content_sum,grid,$(LANE_RESULTS)/2_2_floorplan_macro.odb flow/lane/tapcell.tcl flow/lane/pdn.tcl flow/lane/check_supply.tcl))
$(eval $(call content_sum,place,$(LANE_RESULTS)/2_floorplan.odb flow/lane/scan_stitch.tcl flow/lane/check_constraints.tcl))
$(eval $(call content_sum,resize,$(LANE_RESULTS)/3_3_place_gp.odb))
$(eval $(call content_sum,export,$(LANE_RESULTS)/3_place.odb flow/lane/export.tcl flow/lane/views.tcl))

include tools/flow.mk
