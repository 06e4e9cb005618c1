TOP_BUILD = $(CURDIR)/build/top
LANE_VIEWS ?= $(CURDIR)/build/lane/views
TOP_RTL_FILES ?= $(wildcard rtl/lib/*.sv) $(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
TOP_FUNC_SDC = constraints/trg_top_func.sdc
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/trg_top/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) \
  LANE_VIEWS=$(abspath $(LANE_VIEWS)) NUM_CORES=4 $(TOP_FLOW_TOOLS)
TOP_SCRIPTS = $(wildcard flow/top/*.tcl) flow/top/config.mk

.PHONY: top-synth top-floorplan top-cuts top-place top-timing

# SYNTHESIS
top-synth: $(TOP_BUILD)/synth/trg_top.v

$(TOP_BUILD)/synth/trg_top.v: $(TOP_RTL_FILES) $(TOP_FUNC_SDC) $(LANE_VIEWS)/trg_lane_slow.lib tools/top_synth.tcl
	$(top_synthesis)

# FLOORPLAN
# The outline is derived between reading the netlist and the floorplan, so
# it follows the partition abstract and the top's cell area.
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/synth/trg_top.v $(TOP_FUNC_SDC) $(LANE_VIEWS)/trg_lane.lef $(TOP_SCRIPTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/trg_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth
	$(TOP_FLOW) do-top-outline
	$(TOP_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# BAND CUTS
top-cuts: $(TOP_BUILD)/cuts.txt

$(TOP_BUILD)/cuts.txt: $(TOP_RESULTS)/2_floorplan.odb scripts/count_cuts.tcl
	$(TOP_FLOW) do-top-cuts

# PLACEMENT
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/cuts.txt
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_FLOW) do-top-export

top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-top-timing
