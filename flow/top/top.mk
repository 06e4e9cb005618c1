TOP_BUILD = $(CURDIR)/build/top
LANE_VIEWS ?= $(CURDIR)/build/lane/views
TOP_RTL_FILES ?= $(wildcard rtl/lib/*.sv) $(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
TOP_FUNC_SDC = constraints/trg_top_func.sdc
TOP_SUMS = $(TOP_BUILD)/sums
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/trg_top/base
TOP_NETLIST = $(TOP_BUILD)/synth/trg_top.v
TOP_PLACED_DEF = $(TOP_BUILD)/placed/trg_top.def
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) \
  LANE_VIEWS=$(abspath $(LANE_VIEWS)) NUM_CORES=4 $(TOP_FLOW_TOOLS)
TOP_CONFIG = flow/top/config.mk
TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/top/,outline.tcl macros.tcl rows.tcl pdn.tcl pdn_joins.tcl tracks.tcl route_layers.tcl scan_swap.tcl)
TOP_SCAN_SCRIPTS = $(addprefix flow/top/,scan_stitch.tcl scan_check.tcl clock_root.tcl)
TOP_TIMES = $(TOP_BUILD)/stage_times.txt
TOP_ROUTE_THREADS = 8
TOP_FINAL = $(TOP_BUILD)/final
TOP_SIGNOFF = build/signoff/trg_top

.PHONY: top-synth top-floorplan top-cuts top-place top-repair top-export top-timing top-early top-early-synth top-picture top-force
.PHONY: top-cts top-grt top-route top-fill top-final top-gds top-signoff top-slack

# CONTENT SUMS
# A stage is redone when the sum of its inputs changes. The sum file is
# rewritten only then, so its date follows the content and not the inputs'
# dates.
define top_content_sum
$(TOP_SUMS)/$(1).sum: $(2) top-force
	@mkdir -p $(TOP_SUMS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

$(eval $(call top_content_sum,synth,$(TOP_RTL_FILES) $(TOP_FUNC_SDC) $(LANE_VIEWS)/trg_lane_slow.lib tools/top_synth.tcl))
$(eval $(call top_content_sum,floorplan,$(TOP_NETLIST) $(TOP_FUNC_SDC) $(LANE_VIEWS)/trg_lane.lef $(TOP_CONFIG) $(TOP_FLOORPLAN_SCRIPTS)))
$(eval $(call top_content_sum,cuts,$(TOP_RESULTS)/2_floorplan.odb scripts/count_cuts.tcl flow/top/route_layers.tcl))
$(eval $(call top_content_sum,place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/cuts.txt $(TOP_CONFIG) $(TOP_SCAN_SCRIPTS) flow/fanout_trees.tcl))
$(eval $(call top_content_sum,repair,$(TOP_RESULTS)/3_5_place_dp.odb $(TOP_FUNC_SDC) $(LANE_VIEWS)/trg_lane_slow.lib $(TOP_CONFIG) flow/top/place_repair.tcl flow/port_buffers.tcl))
$(eval $(call top_content_sum,export,$(TOP_RESULTS)/3_6_place_repair.odb $(TOP_SCAN_SCRIPTS) flow/top/export.tcl))
$(eval $(call top_content_sum,timing,$(TOP_RESULTS)/3_6_place_repair.odb $(TOP_FUNC_SDC) $(LANE_VIEWS)/trg_lane_slow.lib $(LANE_VIEWS)/trg_lane_fast.lib flow/top/placed_timing.tcl))
$(eval $(call top_content_sum,cts,$(TOP_RESULTS)/3_6_place_repair.odb $(TOP_FUNC_SDC) $(LANE_VIEWS)/trg_lane_slow.lib $(LANE_VIEWS)/trg_lane_fast.lib $(TOP_CONFIG) flow/clock_gates.tcl $(addprefix flow/top/,cts.tcl test_clock.tcl corners.tcl corner_rc.tcl clock_report.tcl) constraints/trg_top_shift.sdc constraints/trg_lane_shift.sdc tools/top_cts.tcl))
$(eval $(call top_content_sum,grt,$(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) flow/reset_drivers.tcl flow/reset_reach.tcl $(addprefix flow/top/,global_route.tcl partition_diodes.tcl route_layers.tcl corner_rc.tcl) tools/top_congestion.tcl))
$(eval $(call top_content_sum,route,$(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG) flow/top/detail_route.tcl flow/top/corner_rc.tcl flow/extract_corner.tcl tools/top_route_repair.tcl))
$(eval $(call top_content_sum,fill,$(TOP_RESULTS)/5_2_route.odb $(TOP_CONFIG) flow/top/fill.tcl))
$(eval $(call top_content_sum,final,$(TOP_RESULTS)/5_route.odb $(TOP_FUNC_SDC) $(TOP_CONFIG) $(addprefix flow/top/,final.tcl corners.tcl clock_report.tcl) flow/extract_corner.tcl))
$(eval $(call top_content_sum,gds,$(TOP_FINAL)/trg_top.def $(wildcard $(LANE_VIEWS)/trg_lane.gds)))
$(eval $(call top_content_sum,picture,$(TOP_PLACED_DEF) $(LANE_VIEWS)/trg_lane.lef flow/top/picture.tcl))

top-force:

# Each stage appends its start and end time, in seconds, to the stage log.
top_stamp = @echo "$(1) $(2) $$(date +%s)" >> $(TOP_TIMES)

# SYNTHESIS
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SUMS)/synth.sum
	$(call top_stamp,synth,start)
	$(top_synthesis)
	cat $(TOP_BUILD)/synth/unit_counts.txt
	$(call top_stamp,synth,end)

# FLOORPLAN
# The outline is derived between reading the netlist and the floorplan, so
# it follows the partition abstract and the top's cell area.
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_SUMS)/floorplan.sum
	$(call top_stamp,floorplan,start)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth
	$(TOP_FLOW) do-top-outline
	cat $(TOP_BUILD)/outline.txt
	$(TOP_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call top_stamp,floorplan,end)

# BAND CUTS
top-cuts: $(TOP_BUILD)/cuts.txt

$(TOP_BUILD)/cuts.txt: $(TOP_SUMS)/cuts.sum
	$(call top_stamp,cuts,start)
	$(TOP_FLOW) do-top-cuts
	$(call top_stamp,cuts,end)

# PLACEMENT
# The scan chains are stitched after global placement and checked there, and
# the fanout trees are built before the placed design is resized.
top-place: $(TOP_RESULTS)/3_5_place_dp.odb

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_SUMS)/place.sum
	$(call top_stamp,place,start)
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	$(call top_stamp,place,end)

# PLACEMENT REPAIR
# Setup is repaired at the slow corner alone. The repaired database also
# becomes 3_place.odb, which the clock tree step reads.
top-repair: $(TOP_RESULTS)/3_6_place_repair.odb

$(TOP_RESULTS)/3_6_place_repair.odb: $(TOP_SUMS)/repair.sum
	$(call top_stamp,repair,start)
	$(TOP_FLOW) do-top-repair > $(TOP_BUILD)/repair.log 2>&1 || (tail -20 $(TOP_BUILD)/repair.log; exit 1)
	grep -E '^(before|after) repair' $(TOP_BUILD)/repair.log
	cp $@ $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-3_place.sdc
	$(call top_stamp,repair,end)

# EXPORT
top-export: $(TOP_PLACED_DEF)

$(TOP_PLACED_DEF): $(TOP_SUMS)/export.sum
	$(call top_stamp,export,start)
	mkdir -p $(TOP_BUILD)/placed
	$(TOP_FLOW) do-top-export > $(TOP_BUILD)/placed/export.log 2>&1 || (tail -20 $(TOP_BUILD)/placed/export.log; exit 1)
	grep '^scan check' $(TOP_BUILD)/placed/export.log
	$(call top_stamp,export,end)

# PLACED TIMING
# One session per corner, with ideal clocks and scan_en held low.
top-timing: $(TOP_BUILD)/placed/timing_fast.txt

$(TOP_BUILD)/placed/timing_fast.txt: $(TOP_SUMS)/timing.sum
	$(call top_stamp,timing,start)
	mkdir -p $(TOP_BUILD)/placed
	for corner in slow fast; do \
	  $(TOP_FLOW) do-top-timing TOP_CORNER=$$corner > $(TOP_BUILD)/placed/timing_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/placed/timing_$$corner.log; exit 1; }; \
	  head -1 $(TOP_BUILD)/placed/timing_$$corner.txt; \
	done
	$(call top_stamp,timing,end)

# CLOCK TREE
# The tree is built on the core clock alone, then setup and hold are
# repaired at both corners against the SDC as read after the tree.
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_SUMS)/cts.sum
	$(call top_stamp,cts,start)
	mkdir -p $(TOP_BUILD)/cts
	$(TOP_FLOW) do-top-cts > $(TOP_BUILD)/cts/cts.log 2>&1 || (tail -20 $(TOP_BUILD)/cts/cts.log; exit 1)
	grep -E '^(before|after) repair' $(TOP_BUILD)/cts/cts.log
	$(TOP_FLOW) do-top-test-clock > $(TOP_BUILD)/cts/test_clock.log 2>&1 || (tail -20 $(TOP_BUILD)/cts/test_clock.log; exit 1)
	cat $(TOP_BUILD)/cts/test_clock.txt
	cp $(TOP_RESULTS)/4_2_test_clock.odb $@
	$(call top_stamp,cts,end)

# GLOBAL ROUTE
# Diodes are placed beside the partitions first, and the router's trial
# judges congestion before the real route.
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_SUMS)/grt.sum
	$(call top_stamp,grt,start)
	mkdir -p $(TOP_BUILD)/route
	$(TOP_FLOW) do-top-grt > $(TOP_BUILD)/route/global_route.log 2>&1 || (tail -20 $(TOP_BUILD)/route/global_route.log; exit 1)
	grep -E '^(partition diodes|routability|global route|after repair)' $(TOP_BUILD)/route/global_route.log
	$(call top_stamp,grt,end)

# DETAILED ROUTE
top-route: $(TOP_RESULTS)/5_2_route.odb

$(TOP_RESULTS)/5_2_route.odb: $(TOP_SUMS)/route.sum
	$(call top_stamp,route,start)
	mkdir -p $(TOP_BUILD)/route
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) do-top-route > $(TOP_BUILD)/route/detail_route.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/route/detail_route.log; exit 1)
	grep '^detailed route' $(TOP_BUILD)/route/detail_route.log
	$(call top_stamp,route,end)

# FILL
top-fill: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_SUMS)/fill.sum
	$(call top_stamp,fill,start)
	$(TOP_FLOW) do-top-fill > $(TOP_BUILD)/route/fill.log 2>&1 || (tail -20 $(TOP_BUILD)/route/fill.log; exit 1)
	cp $(TOP_RESULTS)/5_3_fillcell.odb $@
	$(call top_stamp,fill,end)

# FINAL DEF, NETLIST AND TIMING
top-final: $(TOP_FINAL)/trg_top.def

$(TOP_FINAL)/trg_top.def: $(TOP_SUMS)/final.sum
	$(call top_stamp,final,start)
	mkdir -p $(TOP_FINAL)
	$(TOP_FLOW) do-top-final > $(TOP_FINAL)/final.log 2>&1 || (tail -20 $(TOP_FINAL)/final.log; exit 1)
	grep '^routed' $(TOP_FINAL)/final.log
	$(call top_stamp,final,end)

# GDS
# KLayout streams the final DEF with the cells' own layouts, the SRAMs' and
# the partition's, so the four copies come from the partition's GDS.
top-gds: $(TOP_FINAL)/trg_top.gds

$(TOP_FINAL)/trg_top.gds: $(TOP_SUMS)/gds.sum
	$(call top_stamp,gds,start)
	test -f $(LANE_VIEWS)/trg_lane.gds
	$(TOP_FLOW) do-gds > $(TOP_FINAL)/gds.log 2>&1 || (tail -20 $(TOP_FINAL)/gds.log; exit 1)
	cp $(TOP_RESULTS)/6_final.gds $@
	$(call top_stamp,gds,end)

# SIGN-OFF
# The whole run takes about an hour at this level, most of it in the DRC
# deck, so it is started by hand. top-slack is the quick look between
# layouts.
top-signoff: $(TOP_FINAL)/trg_top.gds
	signoff run signoff/trg_top.toml --out $(TOP_SIGNOFF) -j $(TOP_ROUTE_THREADS)

top-slack: $(TOP_FINAL)/trg_top.def
	signoff run signoff/trg_top.toml --only slack,electrical --out $(TOP_SIGNOFF)_slack -j 4

# EARLY SIGN-OFF
top-early: $(TOP_PLACED_DEF)
	signoff run signoff/trg_top.toml --early $(TOP_PLACED_DEF)

top-early-synth: $(TOP_NETLIST)
	signoff run signoff/trg_top.toml --early $(TOP_NETLIST)

# PICTURE
# OpenROAD draws the placed DEF in a session without a screen.
TOP_PICTURE = $(TOP_BUILD)/picture/trg_top_placed.png
top-picture: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_SUMS)/picture.sum
	mkdir -p $(dir $@)
	TOP_DEF=$(TOP_PLACED_DEF) TOP_PICTURE=$@ TOP_PICTURE_WIDTH=2000 LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/picture/picture.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/picture/picture.log; exit 1)
