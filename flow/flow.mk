FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
FLOW_WORK = $(abspath $(FLOW_BUILD))
STAMPS = $(FLOW_WORK)/stamps
SYNTH_DIR = $(FLOW_WORK)/synth
RESULTS = $(FLOW_WORK)/results/asap7/wezen_ll/base
REPORTS = $(FLOW_WORK)/reports/asap7/wezen_ll/base

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/wezen_ll_func.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff
export SIGNOFF_SDC_DIR
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
MACRO_LIB_FILES = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x28.lib
# Kit Liberty of one corner (SS, TT or FF), every threshold. The kit ships two files of the fast
# RVT SIMPLE library under different dates, one a link to the other, so one file is taken a kind.
kit_liberty = $(foreach vt,LVT SLVT RVT,$(foreach kind,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*)))))
SLOW_LIBERTY = $(call kit_liberty,SS) $(MACRO_LIB_FILES)
SYNTH_NETLIST = $(SYNTH_DIR)/wezen_ll.v
PLACED_NETLIST = $(RESULTS)/3_place_noscan.v

# the last stage of the layout, which the views, records, checks and sign-off read
FINAL_STAGE = 8_vt
FINAL = $(RESULTS)/$(FINAL_STAGE)

include tools/tools.mk
include flow/dont_use.mk

# the stock flow with this design's settings, one goal at a time, since its goals of one stage
# are not safe side by side under a parallel make. DONT_USE_CELLS is given here because the platform
# overwrites it. Synthesis and the floorplan keep the platform's list with the flops that have no
# scan twin; the stages after the floorplan take the list of flow/dont_use.mk.
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) SYNTH_DIR=$(SYNTH_DIR) \
	NUM_CORES=$(FLOW_THREADS) $(ORFS_TOOL_VARS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFF*_SL DHL*_SL DLL*_SL"
FLOW_SCRIPT = $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit

# a stage is redone when the content of its inputs changes. Each stamp holds the hash of its
# inputs and is rewritten only when that hash moves, so its date follows content.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) | awk '{print $$1}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@:.md5=)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(STAMPS)/synth.md5: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) FORCE
	$(content_stamp)

$(SYNTH_NETLIST) $(SYNTH_REFERENCE): $(STAMPS)/synth.done ;

# Stock flow steps, each from its own hashed inputs: the step before, the step's hooks and the
# settings up to its own stage. A setting that a stage reads stands in that stage's file or an
# earlier one, so a changed setting reruns the layout from its stage on.
SETTINGS_SYNTH = flow/config.mk
SETTINGS_FLOORPLAN = $(SETTINGS_SYNTH) flow/settings_floorplan.mk
SETTINGS_PLACE = $(SETTINGS_FLOORPLAN) flow/settings_place.mk flow/dont_use.mk
SETTINGS_CTS = $(SETTINGS_PLACE) flow/settings_cts.mk
SETTINGS_ROUTE = $(SETTINGS_CTS) flow/settings_route.mk
FLOW_SETTINGS = $(SETTINGS_ROUTE)
hooks = $(shell sed -n -E 's@^export +($(1)) *:?= *[$$][(]FLOW_DIR[)]/([^ ]+).*@flow/\2@p' $(FLOW_SETTINGS))

define flow_step
$(STAMPS)/$(1).md5: $(2) $(call hooks,$(3)) $(5) FORCE
	$$(content_stamp)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).md5
	$$(ORFS) $(if $(filter 1_% 2_%,$(1)),,DONT_USE_CELLS="$$(DONT_USE_LAYOUT)") $(4)
endef

$(eval $(call flow_step,1_synth,$(SYNTH_NETLIST) $(FUNC_SDC),PRE_SYNTH_TCL|POST_SYNTH_TCL,do-yosys do-1_synth,$(SETTINGS_SYNTH)))
$(eval $(call flow_step,2_1_floorplan,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/scan_swap.tcl flow/lookup.tcl,PRE_FLOORPLAN_TCL|POST_FLOORPLAN_TCL|FOOTPRINT_TCL,do-2_1_floorplan do-2_floorplan.sdc,$(SETTINGS_FLOORPLAN)))
$(eval $(call flow_step,2_2_floorplan_macro,$(RESULTS)/2_1_floorplan.odb flow/lookup.tcl,PRE_MACRO_PLACE_TCL|POST_MACRO_PLACE_TCL|MACRO_PLACEMENT_TCL,do-2_2_floorplan_macro,$(SETTINGS_FLOORPLAN)))
$(eval $(call flow_step,2_3_floorplan_tapcell,$(RESULTS)/2_2_floorplan_macro.odb,PRE_TAPCELL_TCL|POST_TAPCELL_TCL|TAPCELL_TCL,do-2_3_floorplan_tapcell,$(SETTINGS_FLOORPLAN)))
$(eval $(call flow_step,2_floorplan,$(RESULTS)/2_3_floorplan_tapcell.odb,PRE_PDN_TCL|POST_PDN_TCL|PDN_TCL,do-2_4_floorplan_pdn do-2_floorplan,$(SETTINGS_FLOORPLAN)))
$(eval $(call flow_step,3_1_place_gp_skip_io,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc,PRE_GLOBAL_PLACE_SKIP_IO_TCL|POST_GLOBAL_PLACE_SKIP_IO_TCL,do-3_1_place_gp_skip_io,$(SETTINGS_PLACE)))
$(eval $(call flow_step,3_2_place_iop,$(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/2_floorplan.sdc,PRE_IO_PLACEMENT_TCL|POST_IO_PLACEMENT_TCL,do-3_2_place_iop,$(SETTINGS_PLACE)))
$(eval $(call flow_step,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb $(RESULTS)/2_floorplan.sdc flow/port_buffers.tcl flow/spare_cells.tcl,PRE_GLOBAL_PLACE_TCL|POST_GLOBAL_PLACE_TCL,do-3_3_place_gp,$(SETTINGS_PLACE)))
$(eval $(call flow_step,3_4_place_resized,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc,PRE_RESIZE_TCL|POST_RESIZE_TCL,do-3_4_place_resized,$(SETTINGS_PLACE)))
$(eval $(call flow_step,3_place,$(RESULTS)/3_4_place_resized.odb $(RESULTS)/2_floorplan.sdc,PRE_DETAIL_PLACE_TCL|POST_DETAIL_PLACE_TCL,do-3_5_place_dp do-3_place do-3_place.sdc,$(SETTINGS_PLACE)))

$(RESULTS)/1_synth.sdc: $(RESULTS)/1_synth.odb ;
$(RESULTS)/2_floorplan.sdc: $(RESULTS)/2_1_floorplan.odb ;

# views of each stage for the sign-off command and the checks
define stage_views
$(RESULTS)/$(1).def $(RESULTS)/$(1).v $(RESULTS)/$(1)_noscan.v &: $(RESULTS)/$(1).odb flow/write_views.tcl
	STAGE=$(1) RESULTS_DIR=$(RESULTS) $$(FLOW_SCRIPT) flow/write_views.tcl > $(RESULTS)/$(1).views.log 2>&1 \
		|| { tail -20 $(RESULTS)/$(1).views.log; exit 1; }
endef

$(eval $(call stage_views,2_floorplan))
$(eval $(call stage_views,3_place))

# checks after placement: constraints, macros, supplies and the timing report
CHECK_PLACE = PLATFORM_DIR=$(ASAP7_DIR) REPORTS_DIR=$(REPORTS) SLOW_LIBERTY="$(SLOW_LIBERTY)" \
	$(FLOW_SCRIPT) flow/check_place.tcl
$(STAMPS)/place_check.md5: $(RESULTS)/3_place.odb $(FUNC_SDC) flow/check_place.tcl FORCE
	$(content_stamp)

$(STAMPS)/place_check.done: $(STAMPS)/place_check.md5
	mkdir -p $(REPORTS)
	PLACED_ODB=$(RESULTS)/3_place.odb SDC=$(FUNC_SDC) $(CHECK_PLACE) > $(REPORTS)/place_check.log 2>&1; \
		status=$$?; grep -h '^check\|^timing' $(REPORTS)/place_check.log; test $$status -eq 0
	! grep -h 'WARNING STA.* not found' $(REPORTS)/place_check.log
	touch $@

# the same checks must refuse a damaged layout and constraints
place-check-bad: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) BAD_ODB=$(RESULTS)/3_place_bad.odb $(FLOW_SCRIPT) tests/cases/floorplan_bad_layout.tcl > $(REPORTS)/place_bad.log 2>&1
	! PLACED_ODB=$(RESULTS)/3_place_bad.odb SDC=tests/cases/floorplan_bad_layout.sdc $(CHECK_PLACE) >> $(REPORTS)/place_bad.log 2>&1
	grep '^check FAIL' $(REPORTS)/place_bad.log

# equivalence inputs
$(STAMPS)/equiv.md5: $(PLACED_NETLIST) $(SYNTH_REFERENCE) FORCE
	$(content_stamp)

# floorplan and scan targets, checked in the open tool from the DEFs
LEF_FILES = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeram7_64x28.lef
SCAN_CHAINS = $(REPORTS)/scan_chains.rpt
FLOORPLAN_SETTINGS = flow/config.mk flow/settings_floorplan.mk
CHECK_FLOORPLAN = LEF_FILES="$(LEF_FILES)" FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def SCAN_REPORT=$(SCAN_CHAINS) PENDING_FILE=signoff/pending \
	openroad -no_init -exit scripts/check_floorplan.tcl
$(SCAN_CHAINS): $(RESULTS)/3_3_place_gp.odb ;

$(STAMPS)/floorplan_check.md5: $(RESULTS)/3_place.def $(RESULTS)/2_floorplan.def $(SCAN_CHAINS) scripts/check_floorplan.tcl \
		scripts/scan_trace.tcl $(FLOORPLAN_SETTINGS) $(wildcard signoff/pending) FORCE
	$(content_stamp)

$(STAMPS)/floorplan_check.done: $(STAMPS)/floorplan_check.md5
	mkdir -p $(REPORTS)
	FLOW_CONFIG="$(FLOORPLAN_SETTINGS)" PLACED_DEF=$(RESULTS)/3_place.def $(CHECK_FLOORPLAN) > $(REPORTS)/floorplan_check.log 2>&1; \
		status=$$?; grep '^pass\|^FAIL\|^PENDING\|check' $(REPORTS)/floorplan_check.log; test $$status -eq 0
	touch $@

# the same check must refuse settings that break the targets, and a flop taken off its chain
floorplan-check-bad: $(RESULTS)/3_place.def $(RESULTS)/2_floorplan.def $(SCAN_CHAINS)
	mkdir -p $(REPORTS)
	! FLOW_CONFIG=tests/cases/floorplan_bad.mk PLACED_DEF=$(RESULTS)/3_place.def $(CHECK_FLOORPLAN) > $(REPORTS)/floorplan_bad.log 2>&1
	grep '^FAIL' $(REPORTS)/floorplan_bad.log
	ODB=$(RESULTS)/3_place.odb BAD_DEF=$(RESULTS)/3_place_scan_bad.def $(FLOW_SCRIPT) tests/cases/scan_bad_chain.tcl \
		> $(REPORTS)/scan_bad.log 2>&1 || { tail -5 $(REPORTS)/scan_bad.log; exit 1; }
	! FLOW_CONFIG="$(FLOORPLAN_SETTINGS)" PLACED_DEF=$(RESULTS)/3_place_scan_bad.def $(CHECK_FLOORPLAN) >> $(REPORTS)/scan_bad.log 2>&1
	grep '^FAIL  every flop on a chain' $(REPORTS)/scan_bad.log

.PHONY: synth floorplan place place-check floorplan-check floorplan-check-bad place-check-bad equiv early-signoff flow-ci
synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.odb $(RESULTS)/3_place.def $(PLACED_NETLIST)
place-check: $(STAMPS)/place_check.done
floorplan-check: $(STAMPS)/floorplan_check.done
equiv: $(STAMPS)/equiv.done

SIGNOFF_CONFIG ?= signoff/wezen_ll.toml

early-signoff: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -D work=$(FLOW_BUILD) -j $(FLOW_THREADS) --early $(RESULTS)/3_place.def

flow-ci: place place-check floorplan-check place-check-bad floorplan-check-bad equiv early-signoff
