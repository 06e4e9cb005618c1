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
