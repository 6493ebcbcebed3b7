# Functional ECO on the signed-off layout. The patches in eco/ are applied to a copy of the sources
# under build/, which is synthesized with the release's settings, compared with the placed netlist,
# and the difference is made on the release's database. Release 1.1 was made this way on the 1.0
# layout. Release 3.1 carries its changes in the sources on a new layout, so eco/ holds no patch,
# and every target here then stops rather than pass on an empty difference.
ECO_BUILD ?= build/eco
ECO_WORK = $(abspath $(ECO_BUILD))
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE = $(ECO_BUILD)/src
ECO_SOURCE_FILES = $(shell git ls-files rtl tb model tests design.json 2>/dev/null || find rtl tb model tests design.json -type f)
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_SYNTH = $(ECO_WORK)/flow/synth/wezen_ll.v
ECO_RESULTS = $(ECO_WORK)/results
ECO_REPORTS = $(ECO_WORK)/reports
ECO_START_ODB = $(FINAL).odb
ECO_START_NETLIST = $(FINAL).v
ECO_LAYOUT_THREADS ?= 8
ECO_FINAL = $(ECO_RESULTS)/final
ECO_HOLD_DIR = $(ECO_RESULTS)/hold
ECO_PATCH_TIMING = $(ECO_REPORTS)/timing_patch
ECO_SPARE_PREFIX = spare_
ECO_FINAL_TIMING = $(ECO_REPORTS)/timing_final

# patched copy of the sources, with a design description whose paths lead into it
$(ECO_STAMPS)/source.md5: $(ECO_PATCHES) $(ECO_SOURCE_FILES) flow/eco_source.py FORCE
	$(content_stamp)

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source.md5
	@test -n "$(ECO_PATCHES)" || { echo "functional ECO: eco/ holds no patch, so there is nothing to make"; exit 1; }
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	tar -cf - $(ECO_SOURCE_FILES) | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 flow/eco_source.py $(ECO_SOURCE)/design.json $(ECO_SOURCE)

# synthesis of the patched RTL with the release's settings, in a flow folder of its own
.PHONY: eco-source eco-synth eco-diff eco-layout eco-layout-bad
eco-source: $(ECO_SOURCE)/design.json

eco-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD)/flow \
		RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.v | sort | tr '\n' ' ')"

# cells that differ, from the signed-off placed netlist and the new synthesis
ECO_DIFF = $(ECO_REPORTS)/patch.tcl
$(ECO_STAMPS)/diff.md5: eco-synth $(ECO_START_NETLIST) flow/eco_diff.py FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_SYNTH) $(ECO_START_NETLIST) flow/eco_diff.py | awk '{print $$1}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "diff: inputs changed"; fi

$(ECO_DIFF): $(ECO_STAMPS)/diff.md5
	mkdir -p $(@D)
	python3 flow/eco_diff.py --placed $(ECO_START_NETLIST) --synth $(ECO_SYNTH) \
		--liberty $(filter-out $(MACRO_LIB_FILES),$(SLOW_LIBERTY)) --macro-liberty $(MACRO_LIB_FILES) \
		--inserted 'scan_out*' --inserted-cells 'scan_lockup_*' --spare-prefix $(ECO_SPARE_PREFIX) --out $@.part > $(ECO_REPORTS)/diff.log 2>&1 || { tail -20 $(ECO_REPORTS)/diff.log; exit 1; }
	mv $@.part $@
	grep -v '^cell ' $(ECO_REPORTS)/diff.log | grep -v '^changed ' ; grep -c '^changed ' $(ECO_REPORTS)/diff.log

eco-diff: $(ECO_DIFF)

# the difference made on the signed-off database, rerouted and extracted
$(ECO_STAMPS)/patch.md5: $(ECO_START_ODB) $(ECO_DIFF) flow/eco_patch.tcl FORCE
	$(content_stamp)

$(ECO_RESULTS)/8_patch.odb $(ECO_RESULTS)/8_patch.spef &: $(ECO_STAMPS)/patch.md5
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	LIB_FILES="$(SLOW_LIBERTY)" START_ODB=$(ECO_START_ODB) PATCH=$(ECO_DIFF) REPORT_DIR=$(ECO_REPORTS) \
	OUT_DIR=$(ECO_RESULTS) CELL_PREFIX=eco_ SPARE_PREFIX=$(ECO_SPARE_PREFIX) FILL_CELLS="$(ECO_FILL_CELLS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
		$(PNR_EXE) -no_init -threads $(ECO_LAYOUT_THREADS) -exit flow/eco_patch.tcl > $(ECO_REPORTS)/patch.log 2>&1 \
		|| { tail -20 $(ECO_REPORTS)/patch.log; exit 1; }
	grep 'FLW-095[0-5]' $(ECO_REPORTS)/patch.log

# The hold repair of 1.0 is run again on the patched database, in a folder where that database
# stands under the name the script reads. It pads the endpoints that the patch left under its
# margin, and only reroutes if it pads one.
$(ECO_PATCH_TIMING)/done: $(ECO_RESULTS)/8_patch.odb $(ECO_RESULTS)/8_patch.spef $(ECO_SDC_func) $(ECO_SDC_shift) flow/eco_timing.tcl
	$(call eco_timing,$(ECO_RESULTS)/8_patch.odb,$(ECO_RESULTS)/8_patch.spef,$(@D),$(ECO_DELAY_CELLS))
	touch $@

$(ECO_HOLD_DIR)/7_eco.odb $(ECO_HOLD_DIR)/7_eco.def $(ECO_HOLD_DIR)/7_eco.v $(ECO_HOLD_DIR)/7_eco.spef $(ECO_REPORTS)/hold_fixes.rpt &: \
		$(ECO_RESULTS)/8_patch.odb $(ECO_PATCH_TIMING)/done flow/eco_hold.tcl flow/eco_read.tcl
	rm -rf $(ECO_HOLD_DIR) && mkdir -p $(ECO_HOLD_DIR)
	ln -s ../8_patch.odb $(ECO_HOLD_DIR)/6_final.odb
	LIB_FILES="$(SLOW_LIBERTY)" FILL_CELLS="$(ECO_FILL_CELLS)" RESULTS_DIR=$(ECO_HOLD_DIR) REPORTS_DIR=$(ECO_REPORTS) \
	ECO_BEFORE=$(ECO_PATCH_TIMING) ECO_MODES="$(ECO_MODES)" ECO_CORNERS="$(ECO_CORNERS)" \
	DELAY_CELLS="$(ECO_DELAY_CELLS)" ECO_FIXES=$(ECO_REPORTS)/hold_fixes.rpt RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
		$(PNR_EXE) -no_init -threads $(ECO_THREADS) -exit flow/eco_hold.tcl > $(ECO_REPORTS)/hold.log 2>&1 \
		|| { tail -20 $(ECO_REPORTS)/hold.log; exit 1; }
	grep 'FLW-0940' $(ECO_REPORTS)/hold.log

# the views of the ECO under their own names
$(ECO_FINAL).odb: $(ECO_HOLD_DIR)/7_eco.odb
	cp $< $@
$(ECO_FINAL).def: $(ECO_HOLD_DIR)/7_eco.def
	cp $< $@
$(ECO_FINAL).v: $(ECO_HOLD_DIR)/7_eco.v
	cp $< $@
$(ECO_FINAL).spef: $(ECO_HOLD_DIR)/7_eco.spef
	cp $< $@

# The flow's technology file names its LEFs relative to the flow's results folder, and a DEF
# streamed from another folder would lose its vias with warnings only. The ECO streams with the Vt
# swap's copy, whose LEF paths are absolute and which lists the RVT cells.
$(ECO_WORK)/klayout.lyt: $(VT_KLAYOUT_TECH)
	mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL).gds: $(ECO_FINAL).def $(ECO_WORK)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wezen_ll -rd in_def=$< \
		-rd in_files="$(ECO_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_WORK)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_REPORTS)/gds.log 2>&1 \
		|| { tail -20 $(ECO_REPORTS)/gds.log; exit 1; }
	! grep -m 5 'Invalid via name\|Cannot determine routing layers' $(ECO_REPORTS)/gds.log

# Both modes at SS, TT and FF from the ECO's own parasitics, against the timing of the database
# that the ECO starts from, the Vt swap's. Any hold or setup violation fails the stage.
$(ECO_FINAL_TIMING)/done: $(ECO_FINAL).odb $(ECO_FINAL).spef $(ECO_SDC_func) $(ECO_SDC_shift) flow/eco_timing.tcl
	$(call eco_timing,$(ECO_FINAL).odb,$(ECO_FINAL).spef,$(@D),)
	touch $@

$(ECO_FINAL_TIMING)/pass: $(ECO_FINAL_TIMING)/done $(VT_TIMING)/done $(ECO_REPORTS)/hold_fixes.rpt flow/eco_check.tcl flow/eco_read.tcl
	ECO_MODES="$(ECO_MODES)" ECO_CORNERS="$(ECO_CORNERS)" ECO_FIXES=$(ECO_REPORTS)/hold_fixes.rpt ECO_BEFORE=$(VT_TIMING) \
	ECO_AFTER=$(ECO_FINAL_TIMING) ECO_REPORT=$(ECO_REPORTS)/timing.rpt \
		$(PNR_EXE) -no_init -threads 1 -exit flow/eco_check.tcl > $(ECO_REPORTS)/timing_check.log 2>&1; \
		status=$$?; tail -1 $(ECO_REPORTS)/timing_check.log; test $$status -eq 0
	touch $@

eco-layout: $(addprefix $(ECO_FINAL),.odb .def .v .spef .gds) $(ECO_FINAL_TIMING)/pass $(ECO_STAMPS)/equiv.done

# the same stage must stop on a patch written against another database
ECO_LAYOUT_BAD = $(ECO_WORK)/layout_bad
eco-layout-bad: $(ECO_DIFF) $(ECO_START_ODB)
	rm -rf $(ECO_LAYOUT_BAD) && mkdir -p $(ECO_LAYOUT_BAD)
	awk '!done && /^connect / {$$5 = $$5 "_elsewhere"; done = 1} {print}' $(ECO_DIFF) > $(ECO_LAYOUT_BAD)/patch.tcl
	! LIB_FILES="$(SLOW_LIBERTY)" START_ODB=$(ECO_START_ODB) PATCH=$(ECO_LAYOUT_BAD)/patch.tcl REPORT_DIR=$(ECO_LAYOUT_BAD) \
	OUT_DIR=$(ECO_LAYOUT_BAD) CELL_PREFIX=eco_ SPARE_PREFIX=$(ECO_SPARE_PREFIX) FILL_CELLS="$(ECO_FILL_CELLS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
		$(PNR_EXE) -no_init -threads 1 -exit flow/eco_patch.tcl > $(ECO_LAYOUT_BAD)/patch.log 2>&1
	grep 'is not on .*_elsewhere' $(ECO_LAYOUT_BAD)/patch.log
	test ! -e $(ECO_LAYOUT_BAD)/8_patch.odb

# A trial of the path for new gates, on a scratch patch whose enable term the layout lacks, in a
# build folder of its own. It must take every new gate from the spares and add no cell.
ECO_TRIAL_PATCH = tests/cases/eco_spare_trial.patch
ECO_TRIAL_BUILD = build/eco_spare_trial
spare_trial_check = awk '$$1 == "end" {found = 1; if ($$3 != 0 || $$7 < 1) bad = 1} END {exit !(found && !bad)}' $(1)

.PHONY: eco-spare-trial eco-spare-trial-bad eco-empty-bad
eco-spare-trial: $(ECO_START_ODB)
	$(MAKE) --no-print-directory eco-layout ECO_PATCHES=$(ECO_TRIAL_PATCH) ECO_BUILD=$(ECO_TRIAL_BUILD)
	grep -h '^used \|^added \|^end ' $(ECO_TRIAL_BUILD)/reports/patch.rpt
	$(call spare_trial_check,$(ECO_TRIAL_BUILD)/reports/patch.rpt)

# the same check must fail when no spare can be found, and the cell that is then added is
# placed, legalized and routed
ECO_TRIAL_BAD = $(abspath $(ECO_TRIAL_BUILD))/no_spares
eco-spare-trial-bad: $(ECO_START_ODB)
	$(MAKE) --no-print-directory eco-diff ECO_PATCHES=$(ECO_TRIAL_PATCH) ECO_BUILD=$(ECO_TRIAL_BUILD)
	rm -rf $(ECO_TRIAL_BAD) && mkdir -p $(ECO_TRIAL_BAD)
	LIB_FILES="$(SLOW_LIBERTY)" START_ODB=$(ECO_START_ODB) PATCH=$(ECO_TRIAL_BUILD)/reports/patch.tcl REPORT_DIR=$(ECO_TRIAL_BAD) \
	OUT_DIR=$(ECO_TRIAL_BAD) CELL_PREFIX=eco_ SPARE_PREFIX=no_such_cell_ FILL_CELLS="$(ECO_FILL_CELLS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
		$(PNR_EXE) -no_init -threads $(ECO_LAYOUT_THREADS) -exit flow/eco_patch.tcl > $(ECO_TRIAL_BAD)/patch.log 2>&1 \
		|| { tail -20 $(ECO_TRIAL_BAD)/patch.log; exit 1; }
	grep 'FLW-095[0-5]' $(ECO_TRIAL_BAD)/patch.log
	! $(call spare_trial_check,$(ECO_TRIAL_BAD)/patch.rpt)

# The stage must stop on an empty eco/ before it copies the sources, and at the difference on a
# patch that changes the text and no function.
ECO_EMPTY_BUILD = build/eco_empty_bad
eco-empty-bad:
	rm -rf $(ECO_EMPTY_BUILD)/none && mkdir -p $(ECO_EMPTY_BUILD)/none
	! $(MAKE) --no-print-directory eco-source ECO_PATCHES= ECO_BUILD=$(ECO_EMPTY_BUILD)/none > $(ECO_EMPTY_BUILD)/none/source.log 2>&1
	grep 'eco/ holds no patch' $(ECO_EMPTY_BUILD)/none/source.log
	test ! -e $(ECO_EMPTY_BUILD)/none/src
	rm -f $(ECO_EMPTY_BUILD)/reports/diff.log
	! $(MAKE) --no-print-directory eco-diff ECO_PATCHES=tests/cases/eco_no_change.patch ECO_BUILD=$(ECO_EMPTY_BUILD)
	grep 'nothing to make' $(ECO_EMPTY_BUILD)/reports/diff.log

# equivalence of the ECO's netlist with the patched RTL, as the flow proves the placed netlist
ECO_EQUIV_DIR = $(realpath $(ECO_WORK))/equiv
ECO_NOSCAN = $(ECO_WORK)/views/final_noscan.v

$(ECO_NOSCAN): $(ECO_FINAL).odb flow/write_views.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	ln -s $(ECO_FINAL).odb $(@D)/final.odb
	STAGE=final RESULTS_DIR=$(@D) $(FLOW_SCRIPT) flow/write_views.tcl > $(@D)/views.log 2>&1 \
		|| { tail -20 $(@D)/views.log; exit 1; }

include tools/eco_equiv.mk

.PHONY: eco-equiv
eco-equiv: $(ECO_STAMPS)/equiv.done

# The walk's row choice on release 3.0's layout, as the three register segments that the
# specification's same-cycle choice joins, timed at SS in the functional mode (run r32). Release
# 3.1's RTL has no useful-row or target-row register, so on its layout the script stops at the
# first missing register. Give FLOW_BUILD a build of release 3.0 to measure again.
WALK_SEGMENTS = $(ECO_REPORTS)/walk_segments.rpt
.PHONY: walk-segments
walk-segments: $(ECO_START_ODB)
	mkdir -p $(ECO_REPORTS)
	TIMING_LIBERTY="$(call eco_liberty,SS)" TIMING_ODB=$(ECO_START_ODB) TIMING_SPEF=$(FINAL).spef TIMING_SDC=$(FUNC_SDC) \
		$(PNR_EXE) -no_init -threads 1 -exit scripts/walk_segments.tcl > $(WALK_SEGMENTS).log 2>&1 \
		|| { tail -5 $(WALK_SEGMENTS).log; exit 1; }
	grep '^segment \|^joined ' $(WALK_SEGMENTS).log > $(WALK_SEGMENTS)
	cat $(WALK_SEGMENTS)

# runs with probes bound into the design, which the sign-off bench cannot hold
.PHONY: probes probes-bad
probes:
	tools/probe_runs.sh . walker_prefetch grants

# each probe run must fail on its bad input: the 1.0 walker, and one more register stage in the
# flow-control path
PROBES_BAD = build/probes_bad
probes-bad:
	rm -rf $(PROBES_BAD) && mkdir -p $(PROBES_BAD)/walker $(PROBES_BAD)/flow_control
	cp -r rtl tb tests $(PROBES_BAD)/walker/ && cp -r rtl tb tests $(PROBES_BAD)/flow_control/
	patch -s -p1 -d $(PROBES_BAD)/walker < tests/cases/walker_prefetch_undone.patch
	patch -s -p1 -d $(PROBES_BAD)/flow_control < tests/cases/fc_stage_bad.patch
	! PROBE_OUT=$(PROBES_BAD)/walker/out tools/probe_runs.sh $(PROBES_BAD)/walker walker_prefetch
	! PROBE_OUT=$(PROBES_BAD)/flow_control/out tools/probe_runs.sh $(PROBES_BAD)/flow_control grants
