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
LANE_SHIFT_SDC = constraints/trg_lane_shift.sdc
LANE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
LANE_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/trg_lane.json'))['files']))")
LANE_HOOKS = $(addprefix flow/lane/,config.mk check_constraints.tcl scan_swap.tcl tracks.tcl fastroute.tcl)
LANE_ROUTE_THREADS = 8
LANE_FINAL = $(LANE_BUILD)/final
LANE_ROUTED_DEF = $(LANE_FINAL)/trg_lane.def
LANE_TIMES = $(LANE_BUILD)/stage_times.txt
LANE_SIGNOFF = build/signoff/trg_lane
LANE_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/lane/config.mk)
LANE_SHIFT_HOLD_MARGIN = $(shell sed -n 's/^export LANE_SHIFT_HOLD_MARGIN = //p' flow/lane/config.mk)

.PHONY: lane-synth lane-place lane-cts lane-grt lane-route lane-final lane-views lane-eq lane-early lane-check \
  lane-picture lane-ci lane-signoff lane-slack FORCE

lane-synth: $(LANE_NETLIST)

lane-place: $(LANE_PLACED_DEF)

lane-cts: $(LANE_RESULTS)/4_cts.odb

lane-grt: $(LANE_RESULTS)/5_1_grt.odb

lane-route: $(LANE_RESULTS)/5_route.odb

lane-final: $(LANE_ROUTED_DEF)

lane-views: $(LANE_VIEWS)/trg_lane.lef

# The whole sign-off takes about ten minutes here. lane-slack is the quick look between layouts.
lane-signoff: $(LANE_ROUTED_DEF) $(LANE_VIEWS)/trg_lane.lef
	signoff run signoff/trg_lane.toml --out $(LANE_SIGNOFF) -j $(LANE_ROUTE_THREADS)

lane-slack: $(LANE_ROUTED_DEF)
	signoff run signoff/trg_lane.toml --only slack,electrical --out $(LANE_SIGNOFF)_slack -j $(LANE_ROUTE_THREADS)

lane-eq: lane-eq-run

lane-early: $(LANE_PLACED_DEF)
	signoff run signoff/trg_lane.toml --early $(LANE_PLACED_DEF)

lane-check: $(LANE_PLACED_DEF)
	CHECK_DEF=$(LANE_PLACED_DEF) CHECK_CONFIG=flow/lane/config.mk FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_splash scripts/check_floorplan.tcl

# The picture is drawn by OpenROAD from the placed DEF, in a session without a screen.
LANE_PICTURE = $(LANE_BUILD)/picture/trg_lane_placed.png
lane-picture: $(LANE_PICTURE)

$(LANE_PICTURE): $(LANE_PLACED_DEF) flow/lane/picture.tcl
	mkdir -p $(dir $@)
	LANE_DEF=$(LANE_PLACED_DEF) LANE_PICTURE=$(CURDIR)/$@ LANE_PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash -exit flow/lane/picture.tcl > $(LANE_BUILD)/picture/picture.log 2>&1 \
	  || (tail -20 $(LANE_BUILD)/picture/picture.log; exit 1)

# Each step stops the run on its first failure.
lane-ci:
	$(MAKE) --no-print-directory lane-place
	$(MAKE) --no-print-directory lane-check
	$(MAKE) --no-print-directory lane-eq
	$(MAKE) --no-print-directory lane-early
	$(MAKE) --no-print-directory lane-views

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
$(eval $(call content_sum,macros,$(LANE_RESULTS)/2_1_floorplan.odb flow/lane/macro_place.tcl flow/lane/check_macros.tcl flow/lane/pin_place.tcl flow/lane/config.mk))
$(eval $(call content_sum,grid,$(LANE_RESULTS)/2_2_floorplan_macro.odb flow/lane/tapcell.tcl flow/lane/capture_place.tcl flow/lane/pdn.tcl flow/lane/check_supply.tcl flow/lane/config.mk))
$(eval $(call content_sum,place,$(LANE_RESULTS)/2_floorplan.odb flow/lane/scan_stitch.tcl flow/lane/check_constraints.tcl flow/lane/config.mk))
$(eval $(call content_sum,resize,$(LANE_RESULTS)/3_3_place_gp.odb flow/lane/trees.tcl flow/lane/scan_enable_tree.tcl flow/fanout_trees.tcl flow/lane/config.mk))
$(eval $(call content_sum,repair,$(LANE_RESULTS)/3_5_place_dp.odb $(LANE_FUNC_SDC) flow/lane/place_repair.tcl flow/port_buffers.tcl flow/lane/check_constraints.tcl flow/lane/config.mk))
$(eval $(call content_sum,export,$(LANE_RESULTS)/3_6_place_repair.odb flow/lane/export.tcl flow/lane/place_timing.tcl))
$(eval $(call content_sum,cts,$(LANE_RESULTS)/3_6_place_repair.odb $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) flow/lane/clock_branches.tcl flow/clock_gates.tcl flow/lane/cts_repair.tcl flow/lane/shift_hold.tcl flow/reset_drivers.tcl flow/lane/config.mk tools/lane_cts.mk tools/lane_cts.tcl))
$(eval $(call content_sum,grt,$(LANE_RESULTS)/4_cts.odb flow/reset_drivers.tcl flow/reset_reach.tcl flow/lane/port_diodes.tcl flow/lane/fastroute.tcl flow/lane/config.mk))
$(eval $(call content_sum,route,$(LANE_RESULTS)/5_1_grt.odb flow/lane/config.mk))
$(eval $(call content_sum,final,$(LANE_RESULTS)/5_route.odb flow/lane/route_timing.tcl flow/extract_corner.tcl flow/lane/config.mk))
$(eval $(call content_sum,views,$(LANE_ROUTED_DEF) $(LANE_FUNC_SDC) flow/lane/views.tcl flow/extract_corner.tcl))

include tools/flow.mk
include tools/top.mk flow/top/top.mk tools/checks.mk
include tools/views.mk

# RELEASED VIEWS
# The LEF and Liberty files that make views built become the committed views of both levels, which
# sign-off holds to the ones built on every run.
.PHONY: views-release
views-release:
	for level in trg_lane trg_top; do \
	  mkdir -p views/$$level; \
	  cp $(VIEWS_OUT)/$$level/$$level.lef $(VIEWS_OUT)/$$level/$${level}_*.lib views/$$level/; \
	done

# SPECIFICATION CHECKS
# Lock, design, bench, coverage and mutants of both levels, each into a folder of its own because a run
# empties its folder.
.PHONY: check-function ci all
CHECK_THREADS = 8

check-function:
	signoff run signoff/trg_top.toml --only lock,design,bench,coverage,mutants -j $(CHECK_THREADS) --out build/check/trg_top
	signoff run signoff/trg_lane.toml --only lock,design,bench,coverage,mutants -j $(CHECK_THREADS) --out build/check/trg_lane

# CONSTRAINT TEXT
# Every clock uncertainty that names pins or a pair of clocks gives both the setup and the hold check,
# since it replaces the clock's own uncertainty for both (scripts/check_sdc_uncertainty.py). The fault
# target runs the same check on a copy of the partition's shift constraints with one check left out on
# each set of crossing flops, and fails if the check passes there.
.PHONY: check-sdc check-sdc-fault
SDC_FAULT = build/checks/sdc_fault
check-sdc:
	python3 scripts/check_sdc_uncertainty.py constraints/*.sdc

check-sdc-fault:
	rm -rf $(SDC_FAULT)
	mkdir -p $(SDC_FAULT)
	cp constraints/*.sdc $(SDC_FAULT)/
	sed -i -f tests/cases/uncertainty_one_check.sed $(SDC_FAULT)/trg_lane_shift.sdc
	@if python3 scripts/check_sdc_uncertainty.py $(SDC_FAULT)/*.sdc > $(SDC_FAULT)/check.log 2>&1; then \
	  cat $(SDC_FAULT)/check.log; echo "sdc uncertainty: passed on its fault"; exit 1; \
	fi; \
	grep -E '^FAIL ' $(SDC_FAULT)/check.log; \
	grep -q 'lane_receivers: -hold alone' $(SDC_FAULT)/check.log && grep -q 'core_receivers: -setup alone' $(SDC_FAULT)/check.log \
	  || { echo "sdc uncertainty: failed on its fault, but not for the pins left with one check"; exit 1; }; \
	echo "sdc uncertainty: failed on its fault"

# CONTINUOUS INTEGRATION
# The constraint text is checked, and its check seen to fail on its bad input. The lane partition is
# taken through placement with its own checks, equivalence and the early sign-off check. The top is
# judged early on its synthesized netlist, which needs the partition's views.
ci: check-sdc check-sdc-fault check-function lane-ci top-early-synth

all: lane-ci top-export top-timing top-early

# ROUTED PICTURES
# KLayout draws each level's final GDS from Metal2 up, the top's with its partitions merged in.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTED_PICTURES = build/pictures/trg_top_routed.png build/pictures/trg_lane_routed.png
.PHONY: pictures
pictures: $(ROUTED_PICTURES)

build/pictures/trg_top_routed.png: build/top/final/trg_top.gds flow/pictures/gds_picture.py
	mkdir -p $(dir $@)
	$(PICTURE_PYTHON) flow/pictures/gds_picture.py $< $@ 1600

build/pictures/trg_lane_routed.png: build/lane/final/trg_lane.gds flow/pictures/gds_picture.py
	mkdir -p $(dir $@)
	$(PICTURE_PYTHON) flow/pictures/gds_picture.py $< $@ 600

# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on the partition and then on the top (whose levels
# check reads the partition's run), and the project's own checks on the routed netlists with the parasitics
# that sign-off extracted, with the proof that the routed top equals its RTL. Every step runs, and the
# target fails at the end if any of them failed.
SIGNED_LANE = build/signoff/trg_lane
SIGNED_TOP = build/signoff/trg_top
SIGNOFF_THREADS = 8
ROUTED_INPUTS = CHECK_LANE_NETLIST=build/lane/final/trg_lane.v CHECK_TOP_NETLIST=build/top/final/trg_top.v \
  CHECK_LANE_DEF=build/lane/final/trg_lane.def CHECK_TOP_DEF=build/top/final/trg_top.def \
  CHECK_LANE_SPEF_slow=$(SIGNED_LANE)/parasitics/slow_1p08V_125C.spef \
  CHECK_LANE_SPEF_fast=$(SIGNED_LANE)/parasitics/fast_1p32V_m40C.spef \
  CHECK_TOP_SPEF_slow=$(SIGNED_TOP)/parasitics/slow_1p08V_125C.spef \
  CHECK_TOP_SPEF_fast=$(SIGNED_TOP)/parasitics/fast_1p32V_m40C.spef \
  CHECK_TOP_CHAINS=build/top/reports/ihp-sg13g2/trg_top/base/scan_chains.txt
ROUTED_CHECKS = $(ROUTED_INPUTS) CHECK_LANE_TABLE=runs/lane_table.rst

.PHONY: signoff check-routed

signoff:
	$(MAKE) --no-print-directory lane-final lane-views top-gds views pictures
	status=0; \
	signoff run signoff/trg_lane.toml -j $(SIGNOFF_THREADS) --out $(SIGNED_LANE) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/trg_top.toml -j $(SIGNOFF_THREADS) --out $(SIGNED_TOP) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	exit $$status

check-routed:
	status=0; \
	$(MAKE) --no-print-directory check-sdc || status=1; \
	$(MAKE) --no-print-directory check-own $(ROUTED_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory top-eq || status=1; \
	exit $$status

# Each own check once on its bad input, on the routed data that make signoff leaves: every one must fail.
.PHONY: check-routed-faults
check-routed-faults:
	status=0; \
	$(MAKE) --no-print-directory check-sdc-fault || status=1; \
	$(MAKE) --no-print-directory check-faults $(ROUTED_INPUTS) || status=1; \
	$(MAKE) --no-print-directory check-views-fault || status=1; \
	$(MAKE) --no-print-directory top-eq-fault || status=1; \
	exit $$status
