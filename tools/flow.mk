KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(LANE_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma := ,
empty :=
space := $(empty) $(empty)
LAYOUT = /usr/local/bin/laypnr
LAYOUT_RUN = $(LAYOUT) -exit -no_splash -threads $(LANE_THREADS)

ORFS_CALL = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(CURDIR)/$(LANE_ORFS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(LANE_NETLIST) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(1)
ORFS = $(call ORFS_CALL,$(LANE_THREADS))
lane_stamp = @echo "$(1) $(2) $$(date +%s)" >> $(LANE_TIMES)

# SYNTHESIS
$(LANE_NETLIST): $(LANE_SUMS)/synth.sum
	mkdir -p $(LANE_BUILD)/synth
	rm -rf $(LANE_BUILD)/synth/stages
	SYNTH_TOP=trg_lane SYNTH_OUT=$(LANE_BUILD)/synth SYNTH_THREADS=$(LANE_THREADS) \
	SYNTH_MACROS="$(LANE_MACROS)" SYNTH_FILES="$(LANE_RTL)" SYNTH_SDC=$(LANE_FUNC_SDC) \
	gatesyn --run-record $(LANE_BUILD)/synth/run.json tools/synth.tcl > $(LANE_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(LANE_BUILD)/synth/synth.log; exit 1)
	grep FLOW-040 $(LANE_BUILD)/synth/synth.log
	cat $(LANE_BUILD)/synth/counts.txt

# LAYOUT STAGES
# Each stage restarts the flow at its own step from the database that the stage before it saved.
$(LANE_RESULTS)/2_1_floorplan.odb: $(LANE_SUMS)/floorplan.sum
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_FUNC_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan

$(LANE_RESULTS)/2_2_floorplan_macro.odb: $(LANE_SUMS)/macros.sum
	$(ORFS) do-2_2_floorplan_macro

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_SUMS)/grid.sum
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# The pins are fixed by the pin script, so the flow's own pin placement is passed over.
$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_SUMS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(LANE_RESULTS)/3_1_place_gp_skip_io.odb $(LANE_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(LANE_RESULTS)/3_5_place_dp.odb: $(LANE_SUMS)/resize.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

# Setup repair runs outside the flow's own steps, so that it sees the slow corner alone. The repaired
# database also becomes 3_place.odb, which the clock tree step reads.
LANE_LOGS = $(LANE_ORFS)/logs/ihp-sg13g2/trg_lane/base
$(LANE_RESULTS)/3_6_place_repair.odb: $(LANE_SUMS)/repair.sum
	LANE_RESULTS=$(LANE_RESULTS) LANE_SDC=$(LANE_FUNC_SDC) LANE_SCAN_FREE=1 FLOW_HOME=$(FLOW_HOME) \
	$(LAYOUT_RUN) flow/lane/place_repair.tcl > $(LANE_LOGS)/3_6_place_repair.log 2>&1 \
	  || (tail -20 $(LANE_LOGS)/3_6_place_repair.log; exit 1)
	grep -E '^(worst slack|tns)|RSZ-00(38|39|40|51|59)' $(LANE_LOGS)/3_6_place_repair.log
	cp $@ $(LANE_RESULTS)/3_place.odb

# Placed timing is reported from one session per corner, with scan_en held low as sign-off reads it.
$(LANE_PLACED_DEF): $(LANE_SUMS)/export.sum
	mkdir -p $(LANE_BUILD)/placed
	LANE_ODB=$(LANE_RESULTS)/3_6_place_repair.odb LANE_OUT=$(LANE_BUILD)/placed \
	$(LAYOUT_RUN) flow/lane/export.tcl > $(LANE_BUILD)/placed/export.log 2>&1 \
	  || (tail -20 $(LANE_BUILD)/placed/export.log; exit 1)
	for corner in slow fast; do \
	  LANE_ODB=$(LANE_RESULTS)/3_6_place_repair.odb LANE_OUT=$(LANE_BUILD)/placed LANE_CORNER=$$corner \
	  LANE_SDC=$(LANE_FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_RUN) flow/lane/place_timing.tcl > $(LANE_BUILD)/placed/timing_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_BUILD)/placed/timing_$$corner.log; exit 1; }; \
	  head -1 $(LANE_BUILD)/placed/timing_$$corner.txt; \
	done

# CLOCK TREE
# The tree step builds the lane_clk branches and both trees, then its hook reads the SDC again with the
# tree in place and repairs setup and hold at both corners. Hold in shift mode is repaired after it in a
# session of its own, and that database becomes 4_cts.odb, which global routing reads.
$(LANE_RESULTS)/4_cts.odb: $(LANE_SUMS)/cts.sum
	$(call lane_stamp,cts,start)
	$(ORFS) do-4_1_cts
	grep -E '^clock branches|^worst slack|^tns|RSZ-00(32|38|40|41|46|51|59|60|62|64)|CTS-09(11|57)' $(LANE_LOGS)/4_1_cts.log
	set -e; from=4_1_cts; for corner in fast slow; do \
	  LANE_RESULTS=$(LANE_RESULTS) LANE_SHIFT_SDC=$(LANE_SHIFT_SDC) HOLD_SLACK_MARGIN=$(LANE_SHIFT_HOLD_MARGIN) FLOW_HOME=$(FLOW_HOME) \
	  LANE_HOLD_CORNER=$$corner LANE_HOLD_FROM=$$from LANE_HOLD_TO=4_2_shift_hold_$$corner \
	  $(LAYOUT_RUN) flow/lane/shift_hold.tcl > $(LANE_LOGS)/4_2_shift_hold_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_LOGS)/4_2_shift_hold_$$corner.log; exit 1; }; \
	  echo "shift hold $$corner:"; grep -E '^worst slack|RSZ-00(32|46|60|62|64)' $(LANE_LOGS)/4_2_shift_hold_$$corner.log; \
	  from=4_2_shift_hold_$$corner; \
	done
	cp $(LANE_RESULTS)/4_2_shift_hold_slow.odb $(LANE_RESULTS)/4_2_shift_hold.odb
	cp $(LANE_RESULTS)/4_2_shift_hold.odb $@
	$(call lane_stamp,cts,end)

# ROUTING
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_SUMS)/grt.sum
	$(call lane_stamp,grt,start)
	$(ORFS) do-5_1_grt
	grep -E '^port diodes|^\[INFO GRT-0096\]|Total +[0-9]|RSZ-00(32|38|40|41|46|51|59)|ANT-|Found [0-9]+ antenna' $(LANE_LOGS)/5_1_grt.log | tail -30
	$(call lane_stamp,grt,end)

$(LANE_RESULTS)/5_route.odb: $(LANE_SUMS)/route.sum
	$(call lane_stamp,route,start)
	$(call ORFS_CALL,$(LANE_ROUTE_THREADS)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E 'DRT-0199|violations|ANT-|antenna' $(LANE_LOGS)/5_2_route.log | tail -12
	$(call lane_stamp,route,end)

# FINAL DATABASE AND GDS
# The flow's final report writes the routed DEF and netlist, and its merge streams the GDS.
$(LANE_ROUTED_DEF): $(LANE_SUMS)/final.sum
	$(call lane_stamp,final,start)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(LANE_FINAL)
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL)/trg_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/trg_lane.v
	cp $(LANE_RESULTS)/6_final.def $@
	for mode in func shift; do \
	  sdc=$(LANE_FUNC_SDC); [ $$mode = shift ] && sdc=$(LANE_SHIFT_SDC); \
	  for corner in slow fast; do \
	    LANE_ODB=$(LANE_RESULTS)/6_final.odb LANE_OUT=$(LANE_FINAL) LANE_CORNER=$$corner LANE_MODE=$$mode \
	    LANE_SDC=$$sdc FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_RUN) flow/lane/route_timing.tcl > $(LANE_FINAL)/timing_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(LANE_FINAL)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -E '^(routed|clock|capture)' $(LANE_FINAL)/timing_$${mode}_$$corner.txt; \
	  done; \
	done
	$(call lane_stamp,final,end)

# VIEWS FOR THE TOP
# Each corner's timing view comes from a session with that corner alone loaded, on routed parasitics.
$(LANE_VIEWS)/trg_lane.lef: $(LANE_SUMS)/views.sum
	mkdir -p $(LANE_VIEWS)
	for corner in slow typ fast; do \
	  LANE_ODB=$(LANE_RESULTS)/6_final.odb LANE_VIEWS=$(LANE_VIEWS) LANE_CORNER=$$corner \
	  LANE_SDC=$(LANE_FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_RUN) flow/lane/views.tcl > $(LANE_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/trg_lane.gds

# EQUIVALENCE
# The checker refuses symbolic links and inputs in its own folder, so it runs in the real folder with
# each input one level down. Scan outputs are taken off both sides and scan_en is held low.
LANE_EQ = $(realpath $(dir $(LANE_BUILD)))/$(notdir $(LANE_BUILD))/eq
.PHONY: lane-eq-run
lane-eq-run: $(LANE_PLACED_DEF)
	rm -rf $(LANE_EQ)
	mkdir -p $(LANE_EQ)/ref $(LANE_EQ)/net
	cp -r $(LANE_BUILD)/synth/stages $(LANE_EQ)/stages
	cp $(LANE_BUILD)/placed/trg_lane_eq.v $(LANE_EQ)/net/trg_lane.v
	gatesyn ref --top trg_lane $(foreach lib,$(LANE_SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out \
	  -o $(LANE_EQ)/ref/ref.v --findings $(LANE_EQ)/ref/findings.txt $(LANE_RTL) > $(LANE_EQ)/ref.log 2>&1 \
	  || (tail -20 $(LANE_EQ)/ref.log; exit 1)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	  "  - ['net/trg_lane.v', 'ref/ref.v.boxes']" \
	  "verilog_design1_top: trg_lane" \
	  "verilog_design2_top: trg_lane" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LANE_SLOW_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, lane_clk]" \
	  "constants: {scan_en: 0}" \
	  "reset: {core_rst_n: 0, lane_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "control_rule: off" \
	  "hints: ['stages']" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "budget_wall_s: 1800" \
	  "threads: $(LANE_THREADS)" > $(LANE_EQ)/job.yaml
	cd $(LANE_EQ) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
