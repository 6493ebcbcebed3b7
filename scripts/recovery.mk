SHELL := /bin/bash

ifndef PNR_EXE
include tools/tools.mk
endif

RECOVERY_BUILD ?= build/recovery
RECOVERY_RESULTS = $(or $(RESULTS),build/flow/results/asap7/wezen_ll/base)
RECOVERY_ODB = $(or $(ODB),$(RECOVERY_RESULTS)/$(or $(FINAL_STAGE),8_vt).odb)
RECOVERY_SPEF = $(or $(SPEF),$(basename $(RECOVERY_ODB)).spef)
RECOVERY_NETLIST = $(or $(NETLIST),$(basename $(RECOVERY_ODB)).v)
RECOVERY_ACTIVITY = $(or $(ACTIVITY),$(RECOVERY_BUILD)/activity/workload.saif)
RECOVERY_ACTIVITY_FAST = $(RECOVERY_BUILD)/activity_fast/workload.saif
RECOVERY_LIB_DIR = $(or $(LIB_DIR),$(FLOW_HOME)/platforms/asap7/lib/NLDM)
RECOVERY_SDC = $(or $(FUNC_SDC),constraints/wezen_ll_func.sdc)
RECOVERY_RUN = $(PNR_EXE) -no_init -threads 4 -exit
RECOVERY_ENV = ODB=$(RECOVERY_ODB) LIB_DIR=$(RECOVERY_LIB_DIR) FUNC_SDC=$(RECOVERY_SDC)
RECOVERY_NOISE = '^read \|^\[\|^generated-by\|^  [A-Za-z0-9]*_ASAP7_75t_[A-Z]*$$'

# the workload run again only when the netlist, the testbench or the wrapper changes
RECOVERY_BENCH = tb/wl_link_partner.sv tb/wl_grant_checker.sv tb/wezen_ll_tb.sv
$(RECOVERY_ACTIVITY).md5: $(RECOVERY_NETLIST) $(RECOVERY_BENCH) tools/workload_activity.sh FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) | awk '{print $$1}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the bars hold at the base grade, and the fast grade's power is reported beside them
$(RECOVERY_ACTIVITY): $(RECOVERY_ACTIVITY).md5
	tools/workload_activity.sh $(RECOVERY_NETLIST) $@ 0.941

$(RECOVERY_ACTIVITY_FAST).md5: $(RECOVERY_NETLIST) $(RECOVERY_BENCH) tools/workload_activity.sh FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) | awk '{print $$1}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RECOVERY_ACTIVITY_FAST): $(RECOVERY_ACTIVITY_FAST).md5
	tools/workload_activity.sh $(RECOVERY_NETLIST) $@ 0.8

# one session: analysis, corner, log name, settings
define power_session
	$(RECOVERY_ENV) POWER_ANALYSIS=$(1) POWER_CORNER=$(2) POWER_CSV=$(RECOVERY_BUILD)/$(3).csv $(4) \
		$(RECOVERY_RUN) scripts/power_groups.tcl > $(RECOVERY_BUILD)/$(3).log 2>&1; \
		status=$$?; grep -v $(RECOVERY_NOISE) $(RECOVERY_BUILD)/$(3).log; test $$status -eq 0
endef

.PHONY: FORCE workload-activity power-groups power-fast area-classes power-groups-bad area-classes-bad
FORCE:

workload-activity: $(RECOVERY_ACTIVITY)

# power at TT on the workload's activity, then leakage at TT and SS, each session on its own
power-groups: $(RECOVERY_ACTIVITY)
	@mkdir -p $(RECOVERY_BUILD)
	@rm -f $(addprefix $(RECOVERY_BUILD)/,power_tt.csv leakage_tt.csv leakage_ss.csv power_groups.csv)
	@failed=0; \
	{ $(call power_session,power,TT,power_tt,SPEF=$(RECOVERY_SPEF) ACTIVITY=$(RECOVERY_ACTIVITY) CORE_PERIOD_PS=941); } || failed=1; \
	{ $(call power_session,leakage,TT,leakage_tt); } || failed=1; \
	{ $(call power_session,leakage,SS,leakage_ss); } || failed=1; \
	{ cat $(RECOVERY_BUILD)/power_tt.csv && tail -q -n +2 $(RECOVERY_BUILD)/leakage_tt.csv $(RECOVERY_BUILD)/leakage_ss.csv; } \
		> $(RECOVERY_BUILD)/power_groups.csv || failed=1; \
	exit $$failed

# power at TT at the fast grade, reported without a bar
power-fast: $(RECOVERY_ACTIVITY_FAST)
	@mkdir -p $(RECOVERY_BUILD)
	@rm -f $(RECOVERY_BUILD)/power_tt_fast.csv
	@$(call power_session,power,TT,power_tt_fast,SPEF=$(RECOVERY_SPEF) ACTIVITY=$(RECOVERY_ACTIVITY_FAST) POWER_TT_MAX_MW=)

# area by class, and its total against the hold breakdown's of the same database
area-classes:
	@mkdir -p $(RECOVERY_BUILD)/hold
	@ODB=$(RECOVERY_ODB) LIB_DIR=$(RECOVERY_LIB_DIR) FUNC_SDC=$(RECOVERY_SDC) \
		$(RECOVERY_RUN) scripts/hold_breakdown.tcl > $(RECOVERY_BUILD)/hold/hold_breakdown.log 2>&1 || true
	@$(RECOVERY_ENV) AREA_CSV=$(RECOVERY_BUILD)/area_classes.csv HOLD_BREAKDOWN_LOG=$(RECOVERY_BUILD)/hold/hold_breakdown.log \
		$(RECOVERY_RUN) scripts/area_classes.tcl > $(RECOVERY_BUILD)/area_classes.log 2>&1; \
		status=$$?; grep -v $(RECOVERY_NOISE) $(RECOVERY_BUILD)/area_classes.log; exit $$status

# Each check must refuse a damaged copy of the same database, with the undamaged database's own
# figure as its limit.
RECOVERY_BAD = $(RECOVERY_BUILD)/bad

define damage
	@mkdir -p $(RECOVERY_BAD)
	ODB=$(RECOVERY_ODB) BAD_ODB=$(RECOVERY_BAD)/$(1).odb $(RECOVERY_RUN) tests/cases/$(1).tcl > $(RECOVERY_BAD)/$(1).log 2>&1 \
		|| { tail -5 $(RECOVERY_BAD)/$(1).log; exit 1; }
	grep -h '^[A-Za-z ]*: ' $(RECOVERY_BAD)/$(1).log | grep -v '^read \|^Error'
endef

power-groups-bad: $(RECOVERY_ACTIVITY)
	$(call damage,power_all_slvt)
	$(RECOVERY_ENV) POWER_ANALYSIS=leakage POWER_CORNER=SS POWER_CSV=$(RECOVERY_BAD)/leakage_ss.csv \
		$(RECOVERY_RUN) scripts/power_groups.tcl > $(RECOVERY_BAD)/leakage_ss.log 2>&1
	limit=$$(awk -F, '$$3 == "standard" { print $$7 }' $(RECOVERY_BAD)/leakage_ss.csv); \
		echo "limit: SS leakage of the undamaged database, $$limit uW"; \
		! $(RECOVERY_ENV) ODB=$(RECOVERY_BAD)/power_all_slvt.odb POWER_ANALYSIS=leakage POWER_CORNER=SS \
		LEAKAGE_SS_MAX_UW=$$limit $(RECOVERY_RUN) scripts/power_groups.tcl > $(RECOVERY_BAD)/power_all_slvt.check.log 2>&1
	grep -q missed $(RECOVERY_BAD)/power_all_slvt.check.log && grep 'missed\|FAIL' $(RECOVERY_BAD)/power_all_slvt.check.log
	! $(RECOVERY_ENV) SPEF=$(RECOVERY_SPEF) ACTIVITY=$(RECOVERY_ACTIVITY) ACTIVITY_SCOPE=wezen_ll_tb \
		$(RECOVERY_RUN) scripts/power_groups.tcl > $(RECOVERY_BAD)/activity_wrong_scope.check.log 2>&1
	grep 'FAIL: .*annotated' $(RECOVERY_BAD)/activity_wrong_scope.check.log

area-classes-bad:
	$(call damage,area_padded)
	$(RECOVERY_ENV) AREA_CSV=$(RECOVERY_BAD)/area_classes.csv \
		$(RECOVERY_RUN) scripts/area_classes.tcl > $(RECOVERY_BAD)/area_classes.log 2>&1
	limit=$$(awk -F, '$$1 == "base" { print $$3 }' $(RECOVERY_BAD)/area_classes.csv); \
		echo "limit: base area of the undamaged database, $$limit um2"; \
		! $(RECOVERY_ENV) ODB=$(RECOVERY_BAD)/area_padded.odb AREA_BASE_MAX_UM2=$$limit \
		$(RECOVERY_RUN) scripts/area_classes.tcl > $(RECOVERY_BAD)/area_padded.check.log 2>&1
	grep -q missed $(RECOVERY_BAD)/area_padded.check.log && grep 'missed\|FAIL' $(RECOVERY_BAD)/area_padded.check.log
	limit=$$(awk -F, '$$1 == "total" { print $$3 }' $(RECOVERY_BAD)/area_classes.csv); \
		echo "limit: area in all of the undamaged database, $$limit um2"; \
		! $(RECOVERY_ENV) ODB=$(RECOVERY_BAD)/area_padded.odb AREA_TOTAL_MAX_UM2=$$limit \
		$(RECOVERY_RUN) scripts/area_classes.tcl > $(RECOVERY_BAD)/area_padded_total.check.log 2>&1
	grep -q missed $(RECOVERY_BAD)/area_padded_total.check.log && grep 'missed\|FAIL' $(RECOVERY_BAD)/area_padded_total.check.log
