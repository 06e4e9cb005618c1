CHECK_BUILD = build/checks
CHECK_TIMER = /usr/local/bin/laypnr -exit -no_splash -threads 4
CHECK_CORNERS = slow fast
CHECK_MODES = func shift
CHECK_AGAIN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
export PDK_ROOT FLOW_HOME

# LAYOUT DATA
# Placed data by default. For the routed run give the final netlists and DEFs, the SPEF of each level
# and corner (CHECK_LANE_SPEF_slow and so on), and the top's chain report from the routed flow.
CHECK_LANE_NETLIST ?= build/lane/placed/trg_lane.v
CHECK_TOP_NETLIST ?= build/top/placed/trg_top.v
CHECK_LANE_DEF ?= build/lane/placed/trg_lane.def
CHECK_TOP_DEF ?= build/top/placed/trg_top.def
CHECK_LANE_LEF ?= build/lane/views/trg_lane.lef
CHECK_LANE_LIB ?= build/lane/views/trg_lane_slow.lib
CHECK_LANE_CHAINS ?= build/lane/orfs/reports/ihp-sg13g2/trg_lane/base/scan_chains.txt
CHECK_TOP_CHAINS ?= build/top/placed/scan_chains.txt
CHECK_TOP_CONFIG ?= flow/top/config.mk
CHECK_LANE_TABLE ?= $(CHECK_BUILD)/lane_table.rst
CHECK_CONSTRAINTS ?= constraints

# PARASITICS
# Without SPEF the placed DEFs give estimated wires and the clocks stay ideal.
CHECK_ESTIMATE = $(CHECK_BUILD)/estimate
ifeq ($(strip $(CHECK_LANE_SPEF_slow)),)
CHECK_PARASITICS = placement estimates
CHECK_CLOCKS ?= ideal
$(foreach corner,$(CHECK_CORNERS),$(eval CHECK_LANE_SPEF_$(corner) = $(CHECK_ESTIMATE)/trg_lane.spef))
$(foreach corner,$(CHECK_CORNERS),$(eval CHECK_TOP_SPEF_$(corner) = $(CHECK_ESTIMATE)/trg_top.spef))
else
CHECK_PARASITICS = extracted
CHECK_CLOCKS ?= propagated
endif

# The estimates are redone on every run and name no layout file as a prerequisite, so that a check never
# starts a layout stage of its own.
.PHONY: check-estimates
check-estimates:
ifeq ($(CHECK_PARASITICS),placement estimates)
	mkdir -p $(CHECK_ESTIMATE)
	CHECK_CORNER=slow CHECK_ESTIMATE_DEF=$(CHECK_LANE_DEF) CHECK_ESTIMATE_SPEF=$(CHECK_ESTIMATE)/trg_lane.spef \
	$(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECK_ESTIMATE)/trg_lane.log 2>&1 \
	  || (tail -20 $(CHECK_ESTIMATE)/trg_lane.log; exit 1)
	CHECK_CORNER=slow CHECK_ESTIMATE_DEF=$(CHECK_TOP_DEF) CHECK_ESTIMATE_SPEF=$(CHECK_ESTIMATE)/trg_top.spef \
	CHECK_LANE_LEF=$(CHECK_LANE_LEF) CHECK_LANE_LIB=$(CHECK_LANE_LIB) \
	$(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECK_ESTIMATE)/trg_top.log 2>&1 \
	  || (tail -20 $(CHECK_ESTIMATE)/trg_top.log; exit 1)
else
	ls $(foreach corner,$(CHECK_CORNERS),$(CHECK_LANE_SPEF_$(corner)) $(CHECK_TOP_SPEF_$(corner))) > /dev/null
endif

# One timer session for each corner, and for each mode where the check reads a mode.
check_flat_session = CHECK_CORNER=$(1) CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  $(foreach corner,$(CHECK_CORNERS),CHECK_LANE_SPEF_$(corner)=$(CHECK_LANE_SPEF_$(corner)) CHECK_TOP_SPEF_$(corner)=$(CHECK_TOP_SPEF_$(corner))) \
  CHECK_PARASITICS="$(CHECK_PARASITICS)" CHECK_CLOCKS=$(CHECK_CLOCKS)

.PHONY: check-flat check-lane-table check-clock-tree check-clock-window check-top-floorplan check-scan check-reset-x \
  check-kept-memory check-own

# FLAT TIMING
check-flat: check-estimates
	mkdir -p $(CHECK_BUILD)/flat
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECK_BUILD)/flat/$${mode}_$$corner.log; \
	    $(call check_flat_session,$$corner) CHECK_MODE=$$mode CHECK_SDC=$(CHECK_CONSTRAINTS)/trg_top_$$mode.sdc \
	    CHECK_REPORT=$(CHECK_BUILD)/flat/$${mode}_$$corner.rpt \
	    $(CHECK_TIMER) scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL) |^flat timing' $$log; \
	    grep -q '^flat timing' $$log || { tail -5 $$log; echo "FAIL flat/$$mode/$$corner no result"; failed=1; }; \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	exit $$failed

# LANE TABLE
check-lane-table: check-estimates
	mkdir -p $(CHECK_BUILD)/lane_table $(dir $(CHECK_LANE_TABLE))
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_BUILD)/lane_table/$$corner.log; \
	  $(call check_flat_session,$$corner) CHECK_SDC=$(CHECK_CONSTRAINTS)/trg_top_func.sdc \
	  CHECK_TABLE_ROWS=$(CHECK_BUILD)/lane_table/$$corner.rows \
	  $(CHECK_TIMER) scripts/lane_table.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) |^lane table' $$log; \
	  grep -q '^lane table' $$log || { tail -5 $$log; echo "FAIL lane_table/$$corner no result"; failed=1; }; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	CHECK_TABLE_ROWS="$(foreach corner,$(CHECK_CORNERS),$(CHECK_BUILD)/lane_table/$(corner).rows)" \
	CHECK_LANE_TABLE=$(CHECK_LANE_TABLE) CHECK_PARASITICS="$(CHECK_PARASITICS)" CHECK_CLOCKS=$(CHECK_CLOCKS) \
	  tclsh scripts/lane_table.tcl || failed=1; \
	exit $$failed

# CORE CLOCK TREE
check-clock-tree: check-estimates
	mkdir -p $(CHECK_BUILD)/clock_tree
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_BUILD)/clock_tree/$$corner.log; \
	  $(call check_flat_session,$$corner) CHECK_SDC=$(CHECK_CONSTRAINTS)/trg_top_func.sdc \
	  $(CHECK_TIMER) scripts/clock_tree.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) |^clock tree' $$log; \
	  grep -q '^clock tree' $$log || { tail -5 $$log; echo "FAIL clock_tree/$$corner no result"; failed=1; }; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# CLOCK WINDOW AT THE PARTITION PINS
# The top with the partition's timing views, in the shift mode, against the window of the partition's
# shift constraints.
CHECK_LANE_VIEW_slow ?= build/lane/views/trg_lane_slow.lib
CHECK_LANE_VIEW_fast ?= build/lane/views/trg_lane_fast.lib

check-clock-window:
	mkdir -p $(CHECK_BUILD)/clock_window
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_BUILD)/clock_window/$$corner.log; \
	  CHECK_CORNER=$$corner CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_TOP_SPEF_slow=$(CHECK_TOP_SPEF_slow) CHECK_TOP_SPEF_fast=$(CHECK_TOP_SPEF_fast) \
	  CHECK_LANE_VIEW_slow=$(CHECK_LANE_VIEW_slow) CHECK_LANE_VIEW_fast=$(CHECK_LANE_VIEW_fast) \
	  CHECK_SDC=$(CHECK_CONSTRAINTS)/trg_top_shift.sdc CHECK_LANE_SHIFT_SDC=$(CHECK_CONSTRAINTS)/trg_lane_shift.sdc \
	  $(CHECK_TIMER) scripts/clock_window.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) |^clock window' $$log; \
	  grep -q '^clock window' $$log || { tail -5 $$log; echo "FAIL clock_window/$$corner no result"; failed=1; }; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# TOP FLOORPLAN
check-top-floorplan:
	mkdir -p $(CHECK_BUILD)/floorplan
	CHECK_DEF=$(CHECK_TOP_DEF) CHECK_LANE_LEF=$(CHECK_LANE_LEF) CHECK_CONFIG=$(CHECK_TOP_CONFIG) \
	$(CHECK_TIMER) scripts/check_top_floorplan.tcl > $(CHECK_BUILD)/floorplan/top.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) |^top floorplan' $(CHECK_BUILD)/floorplan/top.log; \
	grep -q '^top floorplan' $(CHECK_BUILD)/floorplan/top.log || { tail -5 $(CHECK_BUILD)/floorplan/top.log; echo "FAIL top_floorplan no result"; exit 1; }; \
	exit $$status

# SCAN SHIFT
# Cell models come from the kit's Liberty functions, so that no timing model of the kit's Verilog
# stands in the way of a zero-delay shift. The SRAMs are empty shells because no chain passes them.
CHECK_CELL_MODELS = $(CHECK_BUILD)/models/cells.v
# The integrated clock gate has no Liberty function, so its model is the project's own.
CHECK_GATE_MODEL = scripts/models/sg13g2_slgcp_1.v
CHECK_SRAM_SHELLS = $(CHECK_BUILD)/models/srams.v
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SIMULATOR = poppy sim --seed 1

$(CHECK_CELL_MODELS):
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@" \
	  > $(dir $@)/cells.log 2>&1 || (tail -20 $(dir $@)/cells.log; exit 1)

$(CHECK_SRAM_SHELLS):
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,read_liberty -lib $(CHECK_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib;) write_verilog -noattr -blackboxes $@" \
	  > $(dir $@)/srams.log 2>&1 || (tail -20 $(dir $@)/srams.log; exit 1)

check-scan: $(CHECK_CELL_MODELS) $(CHECK_SRAM_SHELLS)
	@failed=0; \
	for level in trg_lane trg_top; do \
	  folder=$(CHECK_BUILD)/scan/$$level; \
	  mkdir -p $$folder; \
	  python3 scripts/scan_shift/chains.py $$level $(CHECK_LANE_CHAINS) $(CHECK_TOP_CHAINS) > $$folder/chains.svh \
	    || { echo "FAIL scan/$$level chain reports unreadable"; failed=1; continue; }; \
	  netlists="$(CHECK_LANE_NETLIST)"; \
	  [ $$level = trg_top ] && netlists="$$netlists $(CHECK_TOP_NETLIST)"; \
	  printf '%s\n' $(CHECK_CELL_MODELS) $(CHECK_GATE_MODEL) $(CHECK_SRAM_SHELLS) $$netlists +incdir+$$folder \
	    scripts/scan_shift/scan_shift_tb.sv > $$folder/files.f; \
	  $(CHECK_SIMULATOR) -f $$folder/files.f --top scan_shift_tb > $$folder/run.log 2>&1; \
	  status=$$?; \
	  grep -E -A1 '^(PASS|FAIL) |^scan shift|^ERROR' $$folder/run.log | sed "s/^\(PASS\|FAIL\) /\1 $$level\//" \
	    || { tail -10 $$folder/run.log; echo "FAIL scan/$$level no result"; }; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# RESET X
# The RTL runs in four states with the kit's SRAM models and cells from the Liberty functions.
CHECK_RESET_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/trg_top.json'))['files']))")
CHECK_SRAM_MODELS = $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

check-reset-x: $(CHECK_CELL_MODELS)
	mkdir -p $(CHECK_BUILD)/reset_x
	printf '%s\n' $(CHECK_CELL_MODELS) $(CHECK_GATE_MODEL) $(CHECK_SRAM_MODELS) $(CHECK_RESET_RTL) scripts/reset_x/reset_x_tb.sv \
	  > $(CHECK_BUILD)/reset_x/files.f
	$(CHECK_SIMULATOR) -f $(CHECK_BUILD)/reset_x/files.f --top reset_x_tb > $(CHECK_BUILD)/reset_x/run.log 2>&1; \
	status=$$?; \
	grep -E -A1 '^(PASS|FAIL) |^reset x|^ERROR' $(CHECK_BUILD)/reset_x/run.log || { tail -10 $(CHECK_BUILD)/reset_x/run.log; echo "FAIL reset_x no result"; exit 1; }; \
	exit $$status

# WRITE PATH OF THE KEPT MEMORIES
# The sign-off crossing check does not judge reset-domain crossings, so the write path of each memory that a
# reset keeps is checked here on the top's netlist, with the partitions as boxes of their timing view.
check-kept-memory:
	mkdir -p $(CHECK_BUILD)/kept_memory
	CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_LANE_LIB=$(CHECK_LANE_LIB) \
	$(CHECK_TIMER) scripts/kept_memory.tcl > $(CHECK_BUILD)/kept_memory/run.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) |^kept memories' $(CHECK_BUILD)/kept_memory/run.log; \
	grep -q '^kept memories' $(CHECK_BUILD)/kept_memory/run.log || { tail -5 $(CHECK_BUILD)/kept_memory/run.log; echo "FAIL kept_memory no result"; exit 1; }; \
	exit $$status

# CROSSTALK ON RESETS AND SRAM INPUTS
# The layout tool's own estimate, in a scratch design repair on each level's final database, of the nets
# ahead of set or reset pins or into blocks that switching neighbours could flip. It prints a count
# (RSZ-9970) only when it finds one, so a run that reached the end of the repair and printed none counts
# zero, and a run that did not reach it fails.
CHECK_LANE_ODB ?= build/lane/orfs/results/ihp-sg13g2/trg_lane/base/6_final.odb
CHECK_TOP_ODB ?= build/top/results/ihp-sg13g2/trg_top/base/6_final.odb
CHECK_CROSSTALK_MAX ?= 0
CHECK_CROSSTALK_LEVELS ?= trg_lane trg_top

.PHONY: check-crosstalk
check-crosstalk:
	@mkdir -p $(CHECK_BUILD)/crosstalk; \
	failed=0; \
	for level in $(CHECK_CROSSTALK_LEVELS); do \
	  log=$(CHECK_BUILD)/crosstalk/$$level.log; \
	  if [ $$level = trg_lane ]; then \
	    odb=$(CHECK_LANE_ODB); macros="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist"; libs=""; \
	  else \
	    odb=$(CHECK_TOP_ODB); macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"; libs=$(CHECK_LANE_LIB); \
	  fi; \
	  CROSSTALK_ODB=$$odb CROSSTALK_SDC=$${odb%.odb}.sdc CROSSTALK_MACROS="$$macros" CROSSTALK_LIBS="$$libs" \
	  $(CHECK_TIMER) tools/crosstalk.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] || ! grep -q 'repair_design: wall' $$log; then \
	    echo "FAIL crosstalk/$$level the scratch repair did not finish (see $$log)"; failed=1; continue; \
	  fi; \
	  count=$$(sed -n 's/.*RSZ-9970\] Found \([0-9]*\) net.*/\1/p' $$log | tail -1); \
	  count=$${count:-0}; \
	  grep '^crosstalk ' $$log | head -5; \
	  if [ $$count -gt $(CHECK_CROSSTALK_MAX) ]; then \
	    echo "FAIL crosstalk/$$level $$count nets that switching neighbours could flip (at most $(CHECK_CROSSTALK_MAX))"; failed=1; \
	  else \
	    echo "PASS crosstalk/$$level $$count nets that switching neighbours could flip"; \
	  fi; \
	done; \
	exit $$failed

# ALL OWN CHECKS
# Every check runs even when one before it fails, and the target fails if any did.
check-own:
	@failed=""; \
	for target in check-flat check-lane-table check-clock-tree check-clock-window check-top-floorplan check-scan check-reset-x \
	  check-kept-memory check-crosstalk; do \
	  $(CHECK_AGAIN) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# FAULTS
# Each check is run once on a bad input from tests/cases, applied to a copy under build/checks/faults,
# and must fail. The lines shown are the failures that the fault causes, and the full output is in
# each fault's log. The target fails if any check passes on its bad input.
CHECK_FAULTS = $(CHECK_BUILD)/faults

.PHONY: check-faults
check-faults:
	rm -rf $(CHECK_FAULTS)
	mkdir -p $(CHECK_FAULTS)/flat $(CHECK_FAULTS)/lane_table $(CHECK_FAULTS)/clock_tree $(CHECK_FAULTS)/clock_window $(CHECK_FAULTS)/floorplan \
	  $(CHECK_FAULTS)/outline $(CHECK_FAULTS)/scan $(CHECK_FAULTS)/reset_x $(CHECK_FAULTS)/crosstalk
	cp -r constraints $(CHECK_FAULTS)/flat/
	patch -s -p1 -d $(CHECK_FAULTS)/flat < tests/cases/flat_core_period.patch
	cp -r constraints $(CHECK_FAULTS)/lane_table/
	patch -s -p1 -d $(CHECK_FAULTS)/lane_table < tests/cases/lane_table_late_eye.patch
	cp -r constraints $(CHECK_FAULTS)/clock_window/
	sed -i -f tests/cases/clock_window_narrow.sed $(CHECK_FAULTS)/clock_window/constraints/trg_lane_shift.sdc
	sed -f tests/cases/clock_tree_lane3_clock.sed $(CHECK_TOP_NETLIST) > $(CHECK_FAULTS)/clock_tree/trg_top.v
	sed -f tests/cases/floorplan_partition_east.sed $(CHECK_TOP_DEF) > $(CHECK_FAULTS)/floorplan/trg_top.def
	sed -f tests/cases/floorplan_outline_tall.sed $(CHECK_TOP_DEF) > $(CHECK_FAULTS)/outline/trg_top.def
	sed -f tests/cases/scan_skip_flop.sed $(CHECK_LANE_NETLIST) > $(CHECK_FAULTS)/scan/trg_lane.v
	cp -r rtl $(CHECK_FAULTS)/reset_x/
	patch -s -p1 -d $(CHECK_FAULTS)/reset_x < tests/cases/reset_x_rec_valid.patch
	CROSSTALK_FAULT_NETS=20 CROSSTALK_FAULT_IN=$(CHECK_LANE_ODB) CROSSTALK_FAULT_SDC=$(CHECK_LANE_ODB:.odb=.sdc) \
	CROSSTALK_FAULT_OUT=$(CHECK_FAULTS)/crosstalk/6_final.odb \
	  $(CHECK_TIMER) tests/cases/crosstalk_weak_resets.tcl > $(CHECK_FAULTS)/crosstalk/fault.log 2>&1 \
	  || { tail -5 $(CHECK_FAULTS)/crosstalk/fault.log; exit 1; }
	grep '^crosstalk fault:' $(CHECK_FAULTS)/crosstalk/fault.log
	cp $(CHECK_LANE_ODB:.odb=.sdc) $(CHECK_FAULTS)/crosstalk/6_final.sdc
	@passed=""; \
	run_fault() { \
	  name=$$1; pattern=$$2; shift 2; \
	  echo "== $$name: $$*"; \
	  if $(CHECK_AGAIN) "$$@" > $(CHECK_FAULTS)/$$name.log 2>&1; then \
	    passed="$$passed $$name"; echo "passed on its fault"; \
	  else \
	    grep -E "^FAIL .*$$pattern" $(CHECK_FAULTS)/$$name.log; \
	  fi; \
	}; \
	run_fault flat setup/func/fast check-flat CHECK_MODES=func CHECK_CONSTRAINTS=$(CHECK_FAULTS)/flat/constraints \
	  CHECK_BUILD=$(CHECK_FAULTS)/flat; \
	run_fault lane_table setup_slack check-lane-table CHECK_CONSTRAINTS=$(CHECK_FAULTS)/lane_table/constraints \
	  CHECK_BUILD=$(CHECK_FAULTS)/lane_table; \
	run_fault clock_tree core_registers check-clock-tree CHECK_TOP_NETLIST=$(CHECK_FAULTS)/clock_tree/trg_top.v \
	  CHECK_BUILD=$(CHECK_FAULTS)/clock_tree; \
	run_fault clock_window "u_lane" check-clock-window CHECK_CONSTRAINTS=$(CHECK_FAULTS)/clock_window/constraints \
	  CHECK_BUILD=$(CHECK_FAULTS)/clock_window; \
	run_fault floorplan "" check-top-floorplan CHECK_TOP_DEF=$(CHECK_FAULTS)/floorplan/trg_top.def \
	  CHECK_BUILD=$(CHECK_FAULTS)/floorplan; \
	run_fault outline outline check-top-floorplan CHECK_TOP_DEF=$(CHECK_FAULTS)/outline/trg_top.def \
	  CHECK_BUILD=$(CHECK_FAULTS)/outline; \
	run_fault scan "" check-scan CHECK_LANE_NETLIST=$(CHECK_FAULTS)/scan/trg_lane.v CHECK_BUILD=$(CHECK_FAULTS)/scan; \
	run_fault reset_x "" check-reset-x \
	  CHECK_RESET_RTL="$(addprefix $(CHECK_FAULTS)/reset_x/,$(CHECK_RESET_RTL))" CHECK_BUILD=$(CHECK_FAULTS)/reset_x; \
	run_fault crosstalk "crosstalk/trg_lane" check-crosstalk CHECK_CROSSTALK_LEVELS=trg_lane \
	  CHECK_LANE_ODB=$(CHECK_FAULTS)/crosstalk/6_final.odb CHECK_BUILD=$(CHECK_FAULTS)/crosstalk; \
	if [ -n "$$passed" ]; then echo "checks that passed on a fault:$$passed"; exit 1; fi; \
	echo "own checks: every check failed on its fault"
