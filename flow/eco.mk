ECO_FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
ECO_GDS_FILES = $(foreach vt,L SL R,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_KLAYOUT_TECH = $(FLOW_WORK)/objects/asap7/wezen_ll/base/klayout.lyt
ECO_THREADS ?= 3
ECO_MODES = func shift
ECO_CORNERS = SS TT FF
ECO_SDC_func = $(FUNC_SDC)
ECO_SDC_shift = $(SHIFT_SDC)
ECO_TIMING = $(REPORTS)/7_eco_timing
ECO_FIXES = $(REPORTS)/7_eco_fixes.rpt

# The delay cells (HB*xp67) fall under the flow's dont-use pattern *xp*, so the ECO names them
# itself. They give the most delay for their area: at FF an HB1 gives about 9 ps for 0.058 um2
# and an HB4 29 ps for 0.102 um2, against 9 ps for 0.073 um2 of a BUFx2.
ECO_DELAY_CELLS = $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_L)

eco_liberty = $(call kit_liberty,$(1)) $(MACRO_LIB_FILES)

# one timing session: mode, corner, database, parasitics, report folder, delay cells to time
eco_session = TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=$(ECO_SDC_$(1)) TIMING_LIBERTY="$(call eco_liberty,$(2))" \
	TIMING_ODB=$(3) TIMING_SPEF=$(4) TIMING_REPORT=$(5)/$(1)_$(2).rpt DELAY_CELLS="$(6)" \
	$(PNR_EXE) -no_init -threads 1 -exit flow/eco_timing.tcl > $(5)/$(1)_$(2).log 2>&1 \
	|| { echo "timing of $(1) at $(2) failed:"; tail -5 $(5)/$(1)_$(2).log; }

# Every mode is timed at every corner, one corner to a session, because a session with several
# corners mixes their clock latencies. The corners of a mode run side by side, one thread each.
define eco_timing
	rm -rf $(3) && mkdir -p $(3)
	@$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),($(call eco_session,$(mode),$(corner),$(1),$(2),$(3),$(4))) & ) wait;)
	$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),test -s $(3)/$(mode)_$(corner).rpt && )) echo "timed $(1) in $(ECO_MODES) at $(ECO_CORNERS)"
endef

ECO_CHECK = ECO_MODES="$(ECO_MODES)" ECO_CORNERS="$(ECO_CORNERS)" ECO_FIXES=$(ECO_FIXES) ECO_BEFORE=$(ECO_TIMING)/before \
	$(PNR_EXE) -no_init -threads 1 -exit flow/eco_check.tcl

# timing of the routed block
$(ECO_TIMING)/before/done: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(ECO_SDC_func) $(ECO_SDC_shift) flow/eco_timing.tcl
	$(call eco_timing,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$(@D),$(ECO_DELAY_CELLS))
	touch $@

# delay cells ahead of the endpoints that lack hold slack
$(RESULTS)/7_eco.odb $(RESULTS)/7_eco.def $(RESULTS)/7_eco.v $(RESULTS)/7_eco.spef $(ECO_FIXES) &: \
		$(RESULTS)/6_final.odb $(ECO_TIMING)/before/done flow/eco_hold.tcl flow/eco_read.tcl
	mkdir -p $(REPORTS)
	LIB_FILES="$(SLOW_LIBERTY)" FILL_CELLS="$(ECO_FILL_CELLS)" RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	ECO_BEFORE=$(ECO_TIMING)/before ECO_MODES="$(ECO_MODES)" ECO_CORNERS="$(ECO_CORNERS)" \
	DELAY_CELLS="$(ECO_DELAY_CELLS)" ECO_FIXES=$(ECO_FIXES) RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
		$(PNR_EXE) -no_init -threads $(ECO_THREADS) -exit flow/eco_hold.tcl > $(REPORTS)/7_eco.log 2>&1 \
		|| { tail -20 $(REPORTS)/7_eco.log; exit 1; }

# timing of the result, which must hold no violation
$(ECO_TIMING)/after/done: $(RESULTS)/7_eco.odb $(RESULTS)/7_eco.spef $(ECO_SDC_func) $(ECO_SDC_shift) flow/eco_timing.tcl
	$(call eco_timing,$(RESULTS)/7_eco.odb,$(RESULTS)/7_eco.spef,$(@D),)
	touch $@

$(ECO_TIMING)/pass: $(ECO_TIMING)/after/done $(ECO_FIXES) flow/eco_check.tcl flow/eco_read.tcl
	ECO_AFTER=$(ECO_TIMING)/after ECO_REPORT=$(REPORTS)/7_eco_hold.rpt $(ECO_CHECK) > $(REPORTS)/7_eco_check.log 2>&1; \
		status=$$?; tail -1 $(REPORTS)/7_eco_check.log; test $$status -eq 0
	touch $@

# the same check must fail once the hold cells ahead of one endpoint are taken out
ECO_BAD = $(FLOW_WORK)/eco_bad
eco-bad: $(RESULTS)/7_eco.odb $(RESULTS)/7_eco.spef $(ECO_FIXES) $(ECO_TIMING)/before/done
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	ODB=$(RESULTS)/7_eco.odb BAD_ODB=$(ECO_BAD)/7_eco.odb BAD_ENDPOINT=$(ECO_BAD)/endpoint \
		$(PNR_EXE) -no_init -threads 1 -exit tests/cases/eco_hold_removed.tcl > $(ECO_BAD)/removed.log 2>&1 \
		|| { tail -5 $(ECO_BAD)/removed.log; exit 1; }
	grep '^removed' $(ECO_BAD)/removed.log
	$(call eco_timing,$(ECO_BAD)/7_eco.odb,$(RESULTS)/7_eco.spef,$(ECO_BAD)/after,)
	! ECO_AFTER=$(ECO_BAD)/after ECO_REPORT=$(ECO_BAD)/7_eco_hold.rpt $(ECO_CHECK) > $(ECO_BAD)/check.log 2>&1
	awk -v pin="$$(cat $(ECO_BAD)/endpoint)" '$$1 == "hold" && $$4 == pin' $(ECO_BAD)/7_eco_hold.rpt | grep .
	tail -1 $(ECO_BAD)/check.log

# The layout is streamed by the flow's own merge script, with the technology file that the flow
# writes beside its results, because that file finds the LEFs relative to the results folder.
$(RESULTS)/7_eco.gds: $(RESULTS)/7_eco.def
	$(ORFS) do-klayout_tech do-klayout
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wezen_ll -rd in_def=$< \
		-rd in_files="$(ECO_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_KLAYOUT_TECH) \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(REPORTS)/7_eco_gds.log 2>&1 \
		|| { tail -20 $(REPORTS)/7_eco_gds.log; exit 1; }

.PHONY: eco eco-bad
eco: $(RESULTS)/7_eco.odb $(RESULTS)/7_eco.def $(RESULTS)/7_eco.v $(RESULTS)/7_eco.spef $(RESULTS)/7_eco.gds $(ECO_TIMING)/pass
