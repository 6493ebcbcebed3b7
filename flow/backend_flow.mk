ROUTE_THREADS ?= 8
SIGNOFF_JOBS ?= 4
SHIFT_SDC = constraints/wezen_ll_shift.sdc
SCAN_CHAINS = $(REPORTS)/scan_chains.rpt
VIEWS = $(RESULTS)/views
PICTURE = $(REPORTS)/wezen_ll.png

# Liberty of one corner for the timing views: SS, TT or FF
corner_liberty = $(foreach vt,LVT SLVT,$(foreach kind,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*))) \
	$(MACRO_LIB_FILES)
VIEW_LIBERTY_slow = $(call corner_liberty,SS)
VIEW_LIBERTY_typical = $(call corner_liberty,TT)
VIEW_LIBERTY_fast = $(call corner_liberty,FF)

# scan chains, stitched within the global placement step
$(STAMPS)/3_3_place_gp.md5: flow/scan_stitch.tcl flow/backend.mk
$(SCAN_CHAINS): $(RESULTS)/3_3_place_gp.odb ;

# clock tree, routing and finishing
$(eval $(call flow_step,4_1_cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FUNC_SDC) $(SHIFT_SDC) flow/cts_prepare.tcl flow/cts_finish.tcl flow/cts_modes.tcl flow/backend.mk,do-4_1_cts do-4_cts))
$(RESULTS)/4_cts.sdc: $(RESULTS)/4_1_cts.odb ;
$(eval $(call flow_step,5_1_grt,$(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.sdc flow/route_prepare.tcl,NUM_CORES=$(ROUTE_THREADS) do-5_1_grt))
$(eval $(call flow_step,5_route,$(RESULTS)/5_1_grt.odb,NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call flow_step,6_final,$(RESULTS)/5_route.odb,do-finish))
$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb ;

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# block views, each corner in a session of its own
$(VIEWS)/wezen_ll_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(FUNC_SDC) flow/finish_views.tcl
	mkdir -p $(VIEWS)
	VIEW_CORNER=$* VIEW_LIBERTY="$(VIEW_LIBERTY_$*)" RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) FUNC_SDC_FILE=$(FUNC_SDC) \
		$(FLOW_SCRIPT) flow/finish_views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }
$(VIEWS)/wezen_ll.lef: $(VIEWS)/wezen_ll_slow.lib ;

$(PICTURE): $(RESULTS)/6_final.def flow/finish_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" FINAL_DEF=$(RESULTS)/6_final.def PICTURE=$@ \
		openroad -no_init -exit flow/finish_picture.tcl > $(REPORTS)/picture.log 2>&1 || { tail -20 $(REPORTS)/picture.log; exit 1; }

# scan shift through every chain of the routed netlist, and once through a broken copy
scan-shift: $(RESULTS)/6_final.v $(SCAN_CHAINS)
	tools/scan_shift.sh $(RESULTS)/6_final.v $(SCAN_CHAINS) $(FLOW_WORK)/scan_shift

scan-shift-bad: $(RESULTS)/6_final.v $(SCAN_CHAINS)
	! tools/scan_shift.sh $(RESULTS)/6_final.v $(SCAN_CHAINS) $(FLOW_WORK)/scan_shift_cut --cut
	grep -E '^chain 3: .*, [1-9][0-9]* wrong' $(FLOW_WORK)/scan_shift_cut/run.log
	grep '^SCAN SHIFT FAIL: 1 chains' $(FLOW_WORK)/scan_shift_cut/run.log

# feed points for the sign-off configuration's [power] sources
power-sources: $(RESULTS)/6_final.odb
	@FINAL_ODB=$< $(FLOW_SCRIPT) flow/finish_sources.tcl 2>/dev/null | grep -v '^read \|generated-by'

.PHONY: cts route gds views picture scan-shift scan-shift-bad power-sources signoff
cts: $(RESULTS)/4_1_cts.odb
route: $(RESULTS)/5_route.odb
gds: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v
views: $(VIEWS)/wezen_ll_slow.lib $(VIEWS)/wezen_ll_typical.lib $(VIEWS)/wezen_ll_fast.lib $(VIEWS)/wezen_ll.lef
picture: $(PICTURE)

# the sign-off command, then the project's own checks of what it does not measure; every part
# runs, and any failure fails the target
signoff: gds views scan-shift scan-shift-bad eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D work=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) --out $(FLOW_WORK)/signoff || status=1; \
	$(MAKE) --no-print-directory own-checks ODB=$(RESULTS)/7_eco.odb SPEF=$(RESULTS)/6_final.spef \
		CHECKS_BUILD=$(FLOW_WORK)/checks || status=1; \
	tools/four_state.sh || status=1; \
	exit $$status
