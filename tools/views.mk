# HAND-OFF VIEWS
# Both levels' views are rebuilt from the routed layouts on every call, the partition's first because the
# top's timing model reads the partition's model of the same corner. Each corner and each mode is a session
# of its own.
VIEWS_OUT ?= build/views
VIEWS_LANE_FINAL ?= build/lane/final
VIEWS_TOP_FINAL ?= build/top/final
VIEWS_SIGNOFF ?= build/signoff
VIEWS_TOOL = /usr/local/bin/laypnr -exit -no_splash -threads 3
VIEWS_EXTRACTOR = openroad -exit -no_splash -threads 3

VIEWS_FINAL_trg_lane = $(VIEWS_LANE_FINAL)
VIEWS_FINAL_trg_top = $(VIEWS_TOP_FINAL)
VIEWS_SPEF_slow = slow_1p08V_125C.spef
VIEWS_SPEF_typ = typ_1p20V_25C.spef
VIEWS_SPEF_fast = fast_1p32V_m40C.spef

# level, corner, mode
views_env = VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_MODE=$(3) VIEWS_SDC=constraints/$(1)_$(3).sdc \
  VIEWS_OUT=$(VIEWS_OUT) VIEWS_DEF=$(VIEWS_FINAL_$(1))/$(1).def VIEWS_EXTRACT_SCRIPT=$(VIEWS_EXTRACT_SCRIPT) \
  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

# tool, script, log name
views_session = $(1) flow/views/$(2).tcl > $(VIEWS_OUT)/work/$(3).log 2>&1 \
  || { tail -20 $(VIEWS_OUT)/work/$(3).log; exit 1; }; \
  grep -E '^(worst slack|timing model|abstract|constraints|extract_corner)' $(VIEWS_OUT)/work/$(3).log || true

# PARASITICS
# The one place where the views' parasitics are chosen. With "extract" each corner is extracted as sign-off
# does, by flow/extract_corner.tcl in OpenROAD, because the layout tool's own engine reads clock and short
# nets high. With "signoff" the SPEF that the sign-off run wrote is copied instead.
VIEWS_PARASITICS ?= extract
VIEWS_EXTRACT_SCRIPT ?= flow/extract_corner.tcl
ifeq ($(VIEWS_PARASITICS),signoff)
views_spef = mkdir -p $(VIEWS_OUT)/$(1) && cp $(VIEWS_SIGNOFF)/$(1)/parasitics/$(VIEWS_SPEF_$(2)) $(VIEWS_OUT)/$(1)/$(1)_$(2).spef
else
views_spef = $(call views_env,$(1),$(2),func) $(call views_session,$(VIEWS_EXTRACTOR),extract,$(1)_$(2)_extract)
endif

# level, corner
views_corner = $(call views_spef,$(1),$(2)); \
  $(call views_env,$(1),$(2),func) $(call views_session,$(VIEWS_TOOL),timing_model,$(1)_$(2))

# The top's scan clock has arcs only in a model of its own, written from the shift constraints.
VIEWS_SHIFT_LEVELS = trg_top
views_shift_model = $(call views_env,$(1),$(2),shift) $(call views_session,$(VIEWS_TOOL),timing_model,$(1)_shift_$(2))

# level, mode
views_mode = $(call views_env,$(1),slow,$(2)) $(call views_session,$(VIEWS_TOOL),constraints,$(1)_$(2))

.PHONY: views
views:
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)/work
	@$(call views_corner,trg_lane,slow)
	@$(call views_corner,trg_lane,typ)
	@$(call views_corner,trg_lane,fast)
	@$(call views_mode,trg_lane,func)
	@$(call views_mode,trg_lane,shift)
	cp $(VIEWS_LANE_FINAL)/trg_lane.gds $(VIEWS_OUT)/trg_lane/trg_lane.gds
	@$(call views_corner,trg_top,slow)
	@$(call views_shift_model,trg_top,slow)
	@$(call views_corner,trg_top,typ)
	@$(call views_shift_model,trg_top,typ)
	@$(call views_corner,trg_top,fast)
	@$(call views_shift_model,trg_top,fast)
	@$(call views_mode,trg_top,func)
	@$(call views_mode,trg_top,shift)
	cp $(VIEWS_TOP_FINAL)/trg_top.gds $(VIEWS_OUT)/trg_top/trg_top.gds
	@changed=$$(git status --porcelain | wc -l); \
	{ echo "Views of trg_lane and trg_top, written by make views with the scripts in flow/views."; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  if [ $$changed -eq 0 ]; then echo "work tree clean"; else echo "work tree dirty ($$changed paths differ from the commit)"; fi; \
	  echo "parasitics $(VIEWS_PARASITICS)"; \
	  echo; \
	  cd $(VIEWS_OUT) && find trg_lane trg_top -type f | sort | xargs sha256sum; \
	} > $(VIEWS_OUT)/manifest.txt
	head -4 $(VIEWS_OUT)/manifest.txt
	@echo "views: $$(find $(VIEWS_OUT)/trg_lane $(VIEWS_OUT)/trg_top -type f | wc -l) files listed in $(VIEWS_OUT)/manifest.txt"

# VIEW CHECK
# Each level's LEF and Liberty are timed as one instance in a wrapper and compared with the flat routed
# timing, at the slow and fast corners in both modes. The flat side reads the netlists that sign-off wrote
# from the routed DEFs, on which its SPEF was extracted, because the flow's partition netlist lacks the port
# diodes that the SPEF loads. Every session runs even when one before it fails.
CHECK_VIEWS_DIR ?= $(VIEWS_OUT)
CHECK_VIEWS_BUILD ?= build/checks/views
CHECK_VIEWS_LEVELS ?= trg_lane trg_top
CHECK_VIEWS_CORNERS ?= slow fast
CHECK_VIEWS_SIGNOFF ?= $(VIEWS_SIGNOFF)
CHECK_VIEWS_LANE_NETLIST ?= $(CHECK_VIEWS_SIGNOFF)/trg_lane/layout/final.v
CHECK_VIEWS_TOP_NETLIST ?= $(CHECK_VIEWS_SIGNOFF)/trg_top/layout/final.v
CHECK_VIEWS_TIMER = /usr/local/bin/laypnr -exit -no_splash -threads 3

.PHONY: check-views check-views-fault
check-views:
	rm -rf $(CHECK_VIEWS_BUILD)
	mkdir -p $(CHECK_VIEWS_BUILD)
	@failed=0; pairs=""; \
	for level in $(CHECK_VIEWS_LEVELS); do \
	  for corner in $(CHECK_VIEWS_CORNERS); do \
	    spef=$(VIEWS_SPEF_slow); [ $$corner = fast ] && spef=$(VIEWS_SPEF_fast); \
	    for mode in func shift; do \
	      rows=$(CHECK_VIEWS_BUILD)/$${level}_$${mode}_$$corner; \
	      lib=$${level}_$$corner.lib; \
	      for shift_level in $(VIEWS_SHIFT_LEVELS); do \
	        [ $$mode:$$level = shift:$$shift_level ] && lib=$${level}_shift_$$corner.lib; \
	      done; \
	      for side in view flat; do \
	        CHECK_VIEWS_LEVEL=$$level CHECK_VIEWS_CORNER=$$corner CHECK_VIEWS_MODE=$$mode CHECK_VIEWS_SIDE=$$side \
	        CHECK_VIEWS_SDC=constraints/$${level}_$$mode.sdc CHECK_VIEWS_ROWS=$${rows}_$$side.rows \
	        CHECK_VIEWS_LEF=$(CHECK_VIEWS_DIR)/$$level/$$level.lef \
	        CHECK_VIEWS_LIB=$(CHECK_VIEWS_DIR)/$$level/$$lib \
	        CHECK_VIEWS_LANE_NETLIST=$(CHECK_VIEWS_LANE_NETLIST) CHECK_VIEWS_TOP_NETLIST=$(CHECK_VIEWS_TOP_NETLIST) \
	        CHECK_VIEWS_LANE_SPEF=$(CHECK_VIEWS_SIGNOFF)/trg_lane/parasitics/$$spef \
	        CHECK_VIEWS_TOP_SPEF=$(CHECK_VIEWS_SIGNOFF)/trg_top/parasitics/$$spef \
	        FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	        $(CHECK_VIEWS_TIMER) scripts/check_views.tcl > $${rows}_$$side.log 2>&1 \
	          || { tail -3 $${rows}_$$side.log; echo "FAIL $$level/$$mode/$$corner $$side session"; failed=1; }; \
	        grep -h '^annotation' $${rows}_$$side.log | sed "s|^|$$level/$$mode/$$corner |"; \
	      done; \
	      pairs="$$pairs $$level/$$mode/$$corner $${rows}_view.rows $${rows}_flat.rows"; \
	    done; \
	  done; \
	done; \
	CHECK_VIEWS_PAIRS="$$pairs" CHECK_VIEWS_TABLE=$(CHECK_VIEWS_BUILD)/ports.txt tclsh scripts/check_views.tcl || failed=1; \
	exit $$failed

# The partition's slow view with one setup arc moved by 20 ps (lane_data[0] against lane_clk) must fail.
CHECK_VIEWS_FAULT = $(CHECK_VIEWS_BUILD)_fault
check-views-fault:
	rm -rf $(CHECK_VIEWS_FAULT)
	mkdir -p $(CHECK_VIEWS_FAULT)/views/trg_lane
	cp $(CHECK_VIEWS_DIR)/trg_lane/trg_lane.lef $(CHECK_VIEWS_FAULT)/views/trg_lane/
	awk -f tests/cases/views_lane_data_setup.awk $(CHECK_VIEWS_DIR)/trg_lane/trg_lane_slow.lib \
	  > $(CHECK_VIEWS_FAULT)/views/trg_lane/trg_lane_slow.lib
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views \
	  CHECK_VIEWS_DIR=$(CHECK_VIEWS_FAULT)/views CHECK_VIEWS_BUILD=$(CHECK_VIEWS_FAULT)/check \
	  CHECK_VIEWS_LEVELS=trg_lane CHECK_VIEWS_CORNERS=slow > $(CHECK_VIEWS_FAULT)/check.log 2>&1; then \
	  echo "check views passed on its fault"; exit 1; \
	fi; \
	grep -E '^FAIL .*lane_data\[0\] setup' $(CHECK_VIEWS_FAULT)/check.log \
	  || { tail -5 $(CHECK_VIEWS_FAULT)/check.log; echo "check views failed, but not on lane_data[0] setup"; exit 1; }
	@echo "check views: failed on its fault"
