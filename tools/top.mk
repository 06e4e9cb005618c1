TOP_PNR = /usr/local/bin/laypnr
TOP_FLOW_TOOLS = OPENROAD_EXE=$(TOP_PNR) \
  TOP_CTS_HOOK=$(CURDIR)/tools/top_cts.tcl \
  TOP_CONGESTION_HOOK=$(CURDIR)/tools/top_congestion.tcl \
  TOP_ROUTE_REPAIR_HOOK=$(CURDIR)/tools/top_route_repair.tcl

# SYNTHESIS
define top_synthesis
	mkdir -p $(TOP_BUILD)/synth
	rm -rf $(TOP_BUILD)/synth/stages
	TOP_SYNTH_OUT=$(TOP_BUILD)/synth TOP_SYNTH_THREADS=4 TOP_SYNTH_FILES="$(TOP_RTL_FILES)" \
	TOP_SYNTH_SDC=$(TOP_FUNC_SDC) LANE_VIEWS=$(LANE_VIEWS) \
	gatesyn --run-record $(TOP_BUILD)/synth/run.json tools/top_synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep FLOW-040 $(TOP_BUILD)/synth/synth.log
endef

# EQUIVALENCE OF THE ROUTED TOP
# The routed netlist, with the stitched scan outputs taken off, against a reference of the RTL in which the
# partition is a box of its slow timing view, in the functional mode (scan_en and test_mode held low) from a
# reset of every domain. The checker refuses symbolic links and inputs in its own folder, so it runs in the
# real folder with each input one level down. top-eq-fault runs it once on a netlist with one AND made an
# OR, and passes only if the checker finds the two unequal (exit 1); an undecided run (exit 2) is no catch.
TOP_EQ = $(realpath $(dir $(TOP_BUILD)))/$(notdir $(TOP_BUILD))/eq
TOP_EQ_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(abspath $(LANE_VIEWS))/trg_lane_slow.lib
define top_eq_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	  "  - ['net/trg_top.v', 'ref/ref.v.boxes']" \
	  "verilog_design1_top: trg_top" \
	  "verilog_design2_top: trg_top" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(TOP_EQ_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk, scan_clk]" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {core_rst_n: 0, lane0_rst_n: 0, lane1_rst_n: 0, lane2_rst_n: 0, lane3_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "control_rule: off" \
	  "hints: ['stages']" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "budget_wall_s: 2400" \
	  "threads: 4" > $(1)/job.yaml
endef

.PHONY: top-eq top-eq-fault
top-eq: top-final
	rm -rf $(TOP_EQ)
	mkdir -p $(TOP_EQ)/ref $(TOP_EQ)/net
	cp -r $(TOP_BUILD)/synth/stages $(TOP_EQ)/stages
	TOP_EQ_ODB=$(TOP_RESULTS)/6_final.odb TOP_EQ_NETLIST=$(TOP_EQ)/net/trg_top.v \
	  $(TOP_PNR) -exit -no_splash -threads 4 flow/top/eq_netlist.tcl > $(TOP_EQ)/netlist.log 2>&1 \
	  || (tail -20 $(TOP_EQ)/netlist.log; exit 1)
	grep '^equivalence netlist' $(TOP_EQ)/netlist.log
	gatesyn ref --top trg_top $(foreach lib,$(TOP_EQ_LIBS),--lib $(lib)) --blackbox trg_lane \
	  --remove-port scan_out \
	  -o $(TOP_EQ)/ref/ref.v --findings $(TOP_EQ)/ref/findings.txt $(TOP_RTL_FILES) > $(TOP_EQ)/ref.log 2>&1 \
	  || (tail -20 $(TOP_EQ)/ref.log; exit 1)
	$(call top_eq_job,$(TOP_EQ))
	cd $(TOP_EQ) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' run.log | cut -c1-400; exit $$status

top-eq-fault:
	test -f $(TOP_EQ)/net/trg_top.v || { echo "FAIL top-eq-fault: run make top-eq first"; exit 1; }
	rm -rf $(TOP_EQ)_fault
	mkdir -p $(TOP_EQ)_fault/net
	cp -r $(TOP_EQ)/ref $(TOP_EQ)/stages $(TOP_EQ)_fault/
	sed -f tests/cases/eq_top_and_or.sed $(TOP_EQ)/net/trg_top.v > $(TOP_EQ)_fault/net/trg_top.v
	! cmp -s $(TOP_EQ)/net/trg_top.v $(TOP_EQ)_fault/net/trg_top.v || { echo "FAIL top-eq-fault: the fault did not apply"; exit 1; }
	$(call top_eq_job,$(TOP_EQ)_fault)
	cd $(TOP_EQ)_fault && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' run.log | cut -c1-200; \
	  if [ $$status -eq 1 ]; then echo "PASS top-eq-fault: the checker found the planted OR"; \
	  else echo "FAIL top-eq-fault: the checker gave exit $$status on the planted OR"; exit 1; fi
