ROUTE_THREADS ?= 8
# both grades' sign-off runs go side by side
SIGNOFF_GRADE_JOBS ?= 6
SHIFT_SDC = constraints/wezen_ll_shift.sdc

# clock tree, routing and finishing
$(eval $(call flow_step,4_1_cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FUNC_SDC) $(SHIFT_SDC) flow/cts_modes.tcl flow/scan_restitch.tcl,PRE_CTS_TCL|POST_CTS_TCL,do-4_1_cts do-4_cts,$(SETTINGS_CTS)))
$(RESULTS)/4_cts.sdc: $(RESULTS)/4_1_cts.odb ;
$(eval $(call flow_step,5_1_grt,$(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.sdc $(FUNC_SDC) $(SHIFT_SDC) flow/cts_modes.tcl,PRE_GLOBAL_ROUTE_TCL|POST_GLOBAL_ROUTE_TCL,NUM_CORES=$(ROUTE_THREADS) do-5_1_grt,$(SETTINGS_ROUTE)))
$(eval $(call flow_step,5_route,$(RESULTS)/5_1_grt.odb $(FUNC_SDC) $(SHIFT_SDC) flow/cts_modes.tcl,PRE_DETAIL_ROUTE_TCL|POST_DETAIL_ROUTE_TCL,NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(SETTINGS_ROUTE)))
$(eval $(call flow_step,6_final,$(RESULTS)/5_route.odb,PRE_FINAL_REPORT_TCL|POST_FINAL_REPORT_TCL,do-finish,$(SETTINGS_ROUTE)))
$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb ;

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# The chains are stitched again along the clock trees, and that report gives the final order.
SCAN_CHAINS_FINAL = $(REPORTS)/scan_chains_final.rpt
$(SCAN_CHAINS_FINAL): $(RESULTS)/4_1_cts.odb ;

# final chains traced through the routed database against that report, and once with a flop bypassed
SCAN_DEF ?= $(FINAL).def
CHECK_SCAN = LEF_FILES="$(LEF_FILES)" SCAN_REPORT=$(SCAN_CHAINS_FINAL) $(FLOW_SCRIPT) scripts/check_scan.tcl
scan-trace: $(SCAN_DEF) $(SCAN_CHAINS_FINAL)
	mkdir -p $(REPORTS)
	SCAN_DEF=$(SCAN_DEF) $(CHECK_SCAN) > $(REPORTS)/scan_trace.log 2>&1; \
		status=$$?; grep '^pass\|^FAIL\|^scan trace' $(REPORTS)/scan_trace.log; test $$status -eq 0
	grep -q '^scan trace: all passed' $(REPORTS)/scan_trace.log

scan-trace-bad: $(FINAL).odb $(SCAN_CHAINS_FINAL)
	mkdir -p $(REPORTS)
	ODB=$(FINAL).odb BAD_DEF=$(FINAL)_scan_bad.def $(FLOW_SCRIPT) tests/cases/scan_bad_chain.tcl \
		> $(REPORTS)/scan_trace_bad.log 2>&1 || { tail -5 $(REPORTS)/scan_trace_bad.log; exit 1; }
	grep '^bypassed' $(REPORTS)/scan_trace_bad.log
	! SCAN_DEF=$(FINAL)_scan_bad.def $(CHECK_SCAN) >> $(REPORTS)/scan_trace_bad.log 2>&1
	grep '^FAIL  every flop on exactly one chain' $(REPORTS)/scan_trace_bad.log
	ODB=$(FINAL).odb BAD_DEF=$(FINAL)_scan_bad_pair.def $(FLOW_SCRIPT) tests/cases/scan_bad_pair.tcl \
		> $(REPORTS)/scan_trace_bad_pair.log 2>&1 || { tail -5 $(REPORTS)/scan_trace_bad_pair.log; exit 1; }
	grep '^moved into the functional pair' $(REPORTS)/scan_trace_bad_pair.log
	! SCAN_DEF=$(FINAL)_scan_bad_pair.def $(CHECK_SCAN) >> $(REPORTS)/scan_trace_bad_pair.log 2>&1
	grep '^FAIL  chain [0-7] from scan_in to scan_out: .* broken after' $(REPORTS)/scan_trace_bad_pair.log

# scan shift through every final chain of the routed netlist, and once through a broken copy
SCAN_NETLIST ?= $(FINAL).v
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS_FINAL)
	tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS_FINAL) $(FLOW_WORK)/scan_shift

scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS_FINAL)
	! tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS_FINAL) $(FLOW_WORK)/scan_shift_cut --cut
	grep -E '^chain 3: .*, [1-9][0-9]* wrong' $(FLOW_WORK)/scan_shift_cut/run.log
	grep '^SCAN SHIFT FAIL: 1 chains' $(FLOW_WORK)/scan_shift_cut/run.log

# spare cells by kind and region from a database, with every cluster of the settings whole
SPARE_ODB ?= $(FINAL).odb
SPARE_LIST ?= $(REPORTS)/spare_list.rpt
SPARE_BAD = $(FLOW_WORK)/spare_bad
spare_list = SPARE_ODB=$(1) SPARE_SETTINGS=flow/settings_place.mk SPARE_LIST=$(2) $(FLOW_SCRIPT) scripts/spare_list.tcl

spare-list: $(SPARE_ODB)
	mkdir -p $(dir $(SPARE_LIST))
	$(call spare_list,$(SPARE_ODB),$(SPARE_LIST)) > $(SPARE_LIST:.rpt=.log) 2>&1; \
		status=$$?; grep -v '^\[\|^read ' $(SPARE_LIST:.rpt=.log); test $$status -eq 0

# the same list must fail on a database that lost one spare and left another off its tie
spare-list-bad: $(SPARE_ODB)
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	ODB=$(SPARE_ODB) BAD_ODB=$(SPARE_BAD)/damaged.odb $(FLOW_SCRIPT) tests/cases/spare_damaged.tcl > $(SPARE_BAD)/damage.log 2>&1 \
		|| { tail -5 $(SPARE_BAD)/damage.log; exit 1; }
	grep '^removed\|^loosened' $(SPARE_BAD)/damage.log
	! $(call spare_list,$(SPARE_BAD)/damaged.odb,$(SPARE_BAD)/spare_list.rpt) > $(SPARE_BAD)/spare_list.log 2>&1
	grep 'spares FAIL' $(SPARE_BAD)/spare_list.log

# feed points for the sign-off configuration's [power] sources
power-sources: $(RESULTS)/6_final.odb
	@FINAL_ODB=$< $(FLOW_SCRIPT) flow/finish_sources.tcl 2>/dev/null | grep -v '^read \|generated-by'

.PHONY: cts route gds scan-trace scan-trace-bad scan-shift scan-shift-bad spare-list spare-list-bad power-sources
cts: $(RESULTS)/4_1_cts.odb
route: $(RESULTS)/5_route.odb
gds: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v


# Release 3.2: the layout to its last stage, scan shift, views, records and pictures, the sign-off
# runs of both grades, and the project's own checks on the final database, each with its bad input.
# Every part runs, and any failure fails the target. The run that lands a release adds
# SIGNOFF_ARGS=--record.
SIGNOFF_ARGS ?=
RELEASE_CHECKS = ODB=$(FINAL).odb SPEF=$(FINAL).spef FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb SCAN_REPORT=$(SCAN_CHAINS_FINAL) \
	CHECKS_BUILD=$(FLOW_WORK)/checks

# Release 2.0's bars hold for releases 3.0 and 3.1, because one die serves both grades: standard-cell
# power on the workload at TT at the base grade (27.489 mW) and standard-cell leakage at SS (542.78
# uW). The area bar is the most that this outline has routed without overflow, release 1.1's
# 10,006.28 um2 of standard cells.
RECOVERY_LIMITS = POWER_TT_MAX_MW=27.489 LEAKAGE_SS_MAX_UW=542.78 AREA_TOTAL_MAX_UM2=10006.28
RELEASE_RECOVERY = ODB=$(FINAL).odb RECOVERY_BUILD=$(FLOW_WORK)/recovery

# the base grade's design file: design.json with core_clk at 941 ps
SIGNOFF_CONFIG_BASE = signoff/wezen_ll_base.toml
GRADE_DESIGN_BASE = build/grades/design_base.json
.PHONY: grade-design
grade-design:
	mkdir -p $(dir $(GRADE_DESIGN_BASE))
	python3 scripts/grade_design.py design.json 0.941 $(GRADE_DESIGN_BASE)

.PHONY: signoff
signoff: place-check floorplan-check eco eco-bad vt vt-bad slvt-budget slvt-budget-bad
	status=0; \
	$(MAKE) --no-print-directory scan-trace scan-trace-bad scan-shift scan-shift-bad SCAN_DEF=$(FINAL).def \
		SCAN_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) --no-print-directory spare-list spare-list-bad SPARE_ODB=$(FINAL).odb || status=1; \
	$(MAKE) --no-print-directory views views-check views-check-bad lef-compare lef-compare-bad || status=1; \
	$(MAKE) --no-print-directory records records-bad picture unit-picture || status=1; \
	$(MAKE) --no-print-directory slack-classes SLACK_ODB=$(FINAL).odb SLACK_SPEF=$(FINAL).spef SLACK_CORNERS="SS TT FF" || status=1; \
	$(MAKE) --no-print-directory grade-design || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D work=$(FLOW_BUILD) -j $(SIGNOFF_GRADE_JOBS) --out $(FLOW_WORK)/signoff \
		$(SIGNOFF_ARGS) > $(FLOW_WORK)/signoff_fast.log 2>&1 & fast=$$!; \
	signoff run $(SIGNOFF_CONFIG_BASE) -D work=$(FLOW_BUILD) -j $(SIGNOFF_GRADE_JOBS) --out $(FLOW_WORK)/signoff_base \
		$(SIGNOFF_ARGS) > $(FLOW_WORK)/signoff_base.log 2>&1 & base=$$!; \
	wait $$fast || status=1; cat $(FLOW_WORK)/signoff_fast.log; \
	wait $$base || status=1; cat $(FLOW_WORK)/signoff_base.log; \
	$(MAKE) --no-print-directory own-checks $(RELEASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory own-checks-bad $(RELEASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory power-groups power-fast area-classes $(RELEASE_RECOVERY) $(RECOVERY_LIMITS) || status=1; \
	$(MAKE) --no-print-directory power-groups-bad area-classes-bad $(RELEASE_RECOVERY) || status=1; \
	tools/four_state.sh || status=1; \
	exit $$status
