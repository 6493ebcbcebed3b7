VT_MODES = $(ECO_MODES)
VT_CORNERS = $(ECO_CORNERS)
VT_TIMING = $(REPORTS)/8_vt_timing
VT_SWAPS = $(REPORTS)/8_vt_swaps.rpt
VT_POWER = $(REPORTS)/8_vt_power
VT_THREADS ?= 3
RVT_LEF = $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
VT_KLAYOUT_TECH = $(REPORTS)/8_vt_klayout.lyt

# Logic, buffers, hold cells and flops may take RVT, the clock networks never. A flop's clock pin
# has 3% less capacitance in RVT, which moved no insertion delay or skew by more than 0.2 ps with
# 13,606 flops swapped. The twelve lockup latches stay LVT, because one of them borrows time.
VT_KINDS ?= logic buffer hold flop

# the Vt swap on the hold ECO's database, with the timing of 7_eco as its reference
VT_SWAP_ENV = LIBERTY_SS="$(call eco_liberty,SS)" LIBERTY_TT="$(call eco_liberty,TT)" LIBERTY_FF="$(call eco_liberty,FF)" \
	SDC_func=$(ECO_SDC_func) SDC_shift=$(ECO_SDC_shift) VT_MODES="$(VT_MODES)" VT_CORNERS="$(VT_CORNERS)" \
	VT_KINDS="$(VT_KINDS)" RVT_LEF=$(RVT_LEF)

# The wires are not touched, so the layout, netlist and parasitics must differ from the hold
# ECO's by the masters' threshold suffix alone, and only towards a slower threshold (SL to L or R,
# L to R). With the suffixes blanked the files must be equal, and the suffixes, taken in order
# from both, then pair up line by line.
define vt_same
	cmp -s <(sed 's/_ASAP7_75t_\(SL\|L\|R\)\b/_ASAP7_75t_/g' $(1)) <(sed 's/_ASAP7_75t_\(SL\|L\|R\)\b/_ASAP7_75t_/g' $(2)) \
		|| { echo "the $(3) of 8_vt differs from that of 7_eco by more than thresholds"; exit 1; }
	paste -d ' ' <(grep -o '_ASAP7_75t_\(SL\|L\|R\)\b' $(2)) <(grep -o '_ASAP7_75t_\(SL\|L\|R\)\b' $(1)) \
		| sed 's/_ASAP7_75t_//g' | sort | uniq -c | awk -v view=$(3) '{ print view, $$2 "->" $$3, $$1 } \
		$$2 != $$3 && $$2 $$3 !~ /^(SLL|SLR|LR)$$/ { bad = 1 } END { exit bad }' \
		|| { echo "the $(3) of 8_vt takes a faster threshold than that of 7_eco"; exit 1; }
endef

$(RESULTS)/8_vt.odb $(RESULTS)/8_vt.def $(RESULTS)/8_vt.v $(RESULTS)/8_vt.spef $(VT_SWAPS) &: \
		$(RESULTS)/7_eco.odb $(RESULTS)/7_eco.spef $(RESULTS)/7_eco.v $(ECO_TIMING)/after/done \
		$(ECO_SDC_func) $(ECO_SDC_shift) flow/vt_swap.tcl flow/eco_read.tcl
	mkdir -p $(REPORTS)
	$(VT_SWAP_ENV) START_ODB=$(RESULTS)/7_eco.odb SPEF=$(RESULTS)/7_eco.spef VT_BEFORE=$(ECO_TIMING)/after \
	WORK_DIR=$(REPORTS) VT_SWAPS=$(VT_SWAPS) RESULTS_DIR=$(RESULTS) \
		$(PNR_EXE) -no_init -threads $(VT_THREADS) -exit flow/vt_swap.tcl > $(REPORTS)/8_vt.log 2>&1 \
		|| { tail -20 $(REPORTS)/8_vt.log; exit 1; }
	grep 'FLW-096[03]' $(REPORTS)/8_vt.log
	$(call vt_same,$(RESULTS)/8_vt.spef,$(RESULTS)/7_eco.spef,parasitics)
	$(call vt_same,$(RESULTS)/8_vt.v,$(RESULTS)/7_eco.v,netlist)
	$(call vt_same,$(RESULTS)/8_vt.def,$(RESULTS)/7_eco.def,layout)

# The technology file of the flow lists the LEFs of the stock flow, relative to the results
# folder. The copy names them by full path and adds the RVT cells.
$(VT_KLAYOUT_TECH): $(RESULTS)/7_eco.gds
	python3 -c 'import os, re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r"<lef-files>([^<]*)</lef-files>", lambda m: "<lef-files>%s</lef-files>" % \
		os.path.normpath(os.path.join(sys.argv[2], m.group(1))), text); \
		print(text.replace("</lef-files>", "</lef-files><lef-files>%s</lef-files>" % sys.argv[3], 1), end="")' \
		$(ECO_KLAYOUT_TECH) $(RESULTS) $(RVT_LEF) > $@
	! grep -o '<lef-files>[^/][^<]*' $@
	grep -q '$(notdir $(RVT_LEF))' $@

$(RESULTS)/8_vt.gds: $(RESULTS)/8_vt.def $(VT_KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wezen_ll -rd in_def=$< \
		-rd in_files="$(ECO_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(VT_KLAYOUT_TECH) \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(REPORTS)/8_vt_gds.log 2>&1 \
		|| { tail -20 $(REPORTS)/8_vt_gds.log; exit 1; }
	! grep -m 5 'Invalid via name\|Cannot determine routing layers\|has no matching GDS' $(REPORTS)/8_vt_gds.log

# timing of the result in every mode at every corner
$(VT_TIMING)/done: $(RESULTS)/8_vt.odb $(RESULTS)/8_vt.spef $(ECO_SDC_func) $(ECO_SDC_shift) flow/eco_timing.tcl
	$(call eco_timing,$(RESULTS)/8_vt.odb,$(RESULTS)/8_vt.spef,$(@D),)
	touch $@

# power of the functional mode at each corner, one corner to a session
define vt_power
	rm -rf $(2) && mkdir -p $(2)
	@$(foreach corner,$(VT_CORNERS),(POWER_CORNER=$(corner) POWER_LIBERTY="$(call eco_liberty,$(corner))" POWER_SDC=$(ECO_SDC_func) \
		POWER_ODB=$(1).odb POWER_SPEF=$(1).spef POWER_REPORT=$(2)/$(corner).rpt \
		$(PNR_EXE) -no_init -threads 1 -exit flow/vt_power.tcl > $(2)/$(corner).log 2>&1 \
		|| { echo "power at $(corner) failed:"; tail -5 $(2)/$(corner).log; }) & ) wait
	$(foreach corner,$(VT_CORNERS),test -s $(2)/$(corner).rpt && ) echo "power of $(notdir $(1)) at $(VT_CORNERS)"
endef

$(VT_POWER)/7_eco/done: $(RESULTS)/7_eco.odb $(RESULTS)/7_eco.spef flow/vt_power.tcl
	$(call vt_power,$(RESULTS)/7_eco,$(@D))
	touch $@

$(VT_POWER)/8_vt/done: $(RESULTS)/8_vt.odb $(RESULTS)/8_vt.spef flow/vt_power.tcl
	$(call vt_power,$(RESULTS)/8_vt,$(@D))
	touch $@

VT_CHECK = LEAKAGE_SS_MAX_UW=$(LEAKAGE_SS_MAX_UW) VT_MODES="$(VT_MODES)" VT_CORNERS="$(VT_CORNERS)" VT_SWAPS=$(VT_SWAPS) VT_BEFORE=$(ECO_TIMING)/after \
	POWER_BEFORE=$(VT_POWER)/7_eco $(PNR_EXE) -no_init -threads 1 -exit flow/vt_check.tcl

$(VT_TIMING)/pass: $(VT_TIMING)/done $(VT_POWER)/7_eco/done $(VT_POWER)/8_vt/done $(VT_SWAPS) flow/vt_check.tcl flow/eco_read.tcl
	VT_AFTER=$(VT_TIMING) POWER_AFTER=$(VT_POWER)/8_vt VT_REPORT=$(REPORTS)/8_vt_check.rpt $(VT_CHECK) \
		> $(REPORTS)/8_vt_check.log 2>&1; status=$$?; tail -1 $(REPORTS)/8_vt_check.log; test $$status -eq 0
	touch $@

# The same check must fail on a copy whose worst setup path at SS takes RVT throughout, on the
# hold ECO's database, which saves no leakage, and on the result itself with a ceiling on SLVT
# just under its measured share.
VT_BAD = $(FLOW_WORK)/vt_bad
vt-bad: $(RESULTS)/8_vt.odb $(RESULTS)/8_vt.spef $(VT_SWAPS) $(VT_POWER)/7_eco/done $(VT_POWER)/8_vt/done \
		$(ECO_TIMING)/after/done $(VT_TIMING)/done
	rm -rf $(VT_BAD) && mkdir -p $(VT_BAD)
	LIBERTY="$(call eco_liberty,SS)" SDC=$(ECO_SDC_func) ODB=$(RESULTS)/8_vt.odb SPEF=$(RESULTS)/8_vt.spef \
	BAD_ODB=$(VT_BAD)/8_vt.odb BAD_ENDPOINT=$(VT_BAD)/endpoint \
		$(PNR_EXE) -no_init -threads 1 -exit tests/cases/vt_slow_path.tcl > $(VT_BAD)/slowed.log 2>&1 \
		|| { tail -5 $(VT_BAD)/slowed.log; exit 1; }
	grep '^slowed' $(VT_BAD)/slowed.log
	$(call eco_timing,$(VT_BAD)/8_vt.odb,$(RESULTS)/8_vt.spef,$(VT_BAD)/timing,)
	! VT_AFTER=$(VT_BAD)/timing POWER_AFTER=$(VT_POWER)/8_vt VT_REPORT=$(VT_BAD)/8_vt_check.rpt $(VT_CHECK) > $(VT_BAD)/check.log 2>&1
	awk -v pin="$$(cat $(VT_BAD)/endpoint)" '$$1 == "setup" && $$4 == pin' $(VT_BAD)/8_vt_check.rpt | grep .
	tail -1 $(VT_BAD)/check.log
	! VT_AFTER=$(ECO_TIMING)/after POWER_AFTER=$(VT_POWER)/7_eco VT_REPORT=$(VT_BAD)/8_vt_unswapped.rpt $(VT_CHECK) > $(VT_BAD)/unswapped.log 2>&1
	grep '^leakage' $(VT_BAD)/8_vt_unswapped.rpt
	tail -1 $(VT_BAD)/unswapped.log
	share=$$(sed -n 's/^SLVT: \([0-9.]*\)% of .*/\1/p' $(VT_BAD)/8_vt_check.rpt); \
		ceiling=$$(awk -v share="$$share" 'BEGIN { if (share > 0.01) printf "%.2f", share - 0.01 }'); \
		test -n "$$ceiling" || { echo "no SLVT share above 0.01% in $(VT_BAD)/8_vt_check.rpt"; exit 1; }; \
		echo "SLVT ceiling $$ceiling% against $$share% measured"; \
		! SLVT_MAX_PCT=$$ceiling VT_AFTER=$(VT_TIMING) POWER_AFTER=$(VT_POWER)/8_vt VT_REPORT=$(VT_BAD)/8_vt_ceiling.rpt \
		$(VT_CHECK) > $(VT_BAD)/ceiling.log 2>&1
	grep '^SLVT: .* missed' $(VT_BAD)/8_vt_ceiling.rpt
	tail -1 $(VT_BAD)/ceiling.log

.PHONY: vt vt-bad
vt: $(RESULTS)/8_vt.odb $(RESULTS)/8_vt.def $(RESULTS)/8_vt.v $(RESULTS)/8_vt.spef $(RESULTS)/8_vt.gds $(VT_TIMING)/pass

# SLVT budget of the clock tree's repaired database, ahead of routing. The cells other than SLVT
# are taken to leak what release 2.0's did at SS (258.10 uW, 818 of its 56,006 cells SLVT), and
# an SLVT cell 81 nW at SS (runs r12 and r20). The rest of the leakage bar pays for SLVT cells.
SLVT_BUDGET_ODB ?= $(RESULTS)/4_1_cts.odb
SLVT_BUDGET_REPORT = $(REPORTS)/4_slvt_budget.rpt
SLVT_LEAK_NW = 81
RELEASE_LEAKAGE_SS_UW = 258.10
RELEASE_SLVT_CELLS = 818
LEAKAGE_SS_MAX_UW = $(patsubst LEAKAGE_SS_MAX_UW=%,%,$(filter LEAKAGE_SS_MAX_UW=%,$(RECOVERY_LIMITS)))
SLVT_BUDGET_ENV = ODB=$(SLVT_BUDGET_ODB) LEAKAGE_SS_MAX_UW=$(LEAKAGE_SS_MAX_UW) SLVT_LEAK_NW=$(SLVT_LEAK_NW) \
	RELEASE_LEAKAGE_SS_UW=$(RELEASE_LEAKAGE_SS_UW) RELEASE_SLVT_CELLS=$(RELEASE_SLVT_CELLS)

slvt-budget:
	@mkdir -p $(REPORTS) && rm -f $(SLVT_BUDGET_REPORT)
	$(SLVT_BUDGET_ENV) SLVT_BUDGET= REPORT=$(SLVT_BUDGET_REPORT) $(PNR_EXE) -no_init -threads 1 -exit \
		scripts/slvt_budget.tcl > $(REPORTS)/4_slvt_budget.log 2>&1; \
		status=$$?; grep -v '^read \|^\[\|^generated-by' $(REPORTS)/4_slvt_budget.log; exit $$status

# The same check must fail with a budget one cell under the measured count, and on a database
# that cannot be read.
SLVT_BUDGET_BAD = $(FLOW_WORK)/slvt_budget_bad
slvt-budget-bad:
	rm -rf $(SLVT_BUDGET_BAD) && mkdir -p $(SLVT_BUDGET_BAD)
	$(SLVT_BUDGET_ENV) REPORT=$(SLVT_BUDGET_BAD)/measured.rpt $(PNR_EXE) -no_init -threads 1 -exit \
		scripts/slvt_budget.tcl > $(SLVT_BUDGET_BAD)/measured.log 2>&1 || true
	count=$$(awk '$$1 == "SLVT" && $$2 ~ /^[0-9]+$$/ { print $$2 }' $(SLVT_BUDGET_BAD)/measured.rpt); \
		test -n "$$count" && test "$$count" -gt 0 || { echo "no SLVT count in $(SLVT_BUDGET_BAD)/measured.rpt"; exit 1; }; \
		echo "budget forced to $$((count - 1)) against $$count SLVT cells"; \
		! $(SLVT_BUDGET_ENV) SLVT_BUDGET=$$((count - 1)) REPORT=$(SLVT_BUDGET_BAD)/forced.rpt $(PNR_EXE) -no_init -threads 1 -exit \
		scripts/slvt_budget.tcl > $(SLVT_BUDGET_BAD)/forced.log 2>&1
	grep '^SLVT budget: FAIL, .* over the budget' $(SLVT_BUDGET_BAD)/forced.rpt
	! $(SLVT_BUDGET_ENV) ODB=$(SLVT_BUDGET_BAD)/missing.odb SLVT_BUDGET= REPORT=$(SLVT_BUDGET_BAD)/missing.rpt \
		$(PNR_EXE) -no_init -threads 1 -exit scripts/slvt_budget.tcl > $(SLVT_BUDGET_BAD)/missing.log 2>&1
	grep '^SLVT budget: FAIL' $(SLVT_BUDGET_BAD)/missing.log

.PHONY: slvt-budget slvt-budget-bad

# the budget is checked on the repaired tree before routing starts
$(REPORTS)/4_slvt_budget.pass: $(RESULTS)/4_1_cts.odb scripts/slvt_budget.tcl
	$(MAKE) --no-print-directory slvt-budget SLVT_BUDGET_ODB=$<
	echo "SLVT budget passed" > $@

$(STAMPS)/5_1_grt.md5: $(REPORTS)/4_slvt_budget.pass
