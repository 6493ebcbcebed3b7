ECO_FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
ECO_GDS_FILES = $(foreach vt,L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_KLAYOUT_TECH = $(FLOW_WORK)/objects/asap7/wezen_ll/base/klayout.lyt

# hold buffer on the routed block
$(RESULTS)/7_eco.odb $(RESULTS)/7_eco.def $(RESULTS)/7_eco.v &: $(RESULTS)/6_final.odb flow/eco_hold.tcl
	mkdir -p $(REPORTS)
	LIB_FILES="$(SLOW_LIBERTY)" FILL_CELLS="$(ECO_FILL_CELLS)" RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
		$(FLOW_SCRIPT) flow/eco_hold.tcl > $(REPORTS)/7_eco.log 2>&1 || { tail -20 $(REPORTS)/7_eco.log; exit 1; }

# The layout is streamed by the flow's own merge script, with the technology file that the flow
# writes beside its results, because that file finds the LEFs relative to the results folder.
$(RESULTS)/7_eco.gds: $(RESULTS)/7_eco.def
	$(ORFS) do-klayout_tech do-klayout
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wezen_ll -rd in_def=$< \
		-rd in_files="$(ECO_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_KLAYOUT_TECH) \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(REPORTS)/7_eco_gds.log 2>&1 \
		|| { tail -20 $(REPORTS)/7_eco_gds.log; exit 1; }

.PHONY: eco
eco: $(RESULTS)/7_eco.odb $(RESULTS)/7_eco.def $(RESULTS)/7_eco.v $(RESULTS)/7_eco.gds
