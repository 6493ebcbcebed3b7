HANDOFF_ODB ?= $(FINAL).odb
HANDOFF_SPEF ?= $(FINAL).spef
HANDOFF_GDS ?= $(HANDOFF_ODB:.odb=.gds)
HANDOFF_NETLIST ?= $(HANDOFF_ODB:.odb=.v)
HANDOFF_DIR ?= $(FLOW_WORK)/handoff
HANDOFF_WORK ?= $(FLOW_WORK)/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_SCRIPT = $(PNR_EXE) -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
SHIFT_SDC ?= constraints/wezen_ll_shift.sdc
HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)

# kit and macro Liberty of one corner
handoff_liberty = $(call kit_liberty,$(1)) $(MACRO_LIB_FILES)
HANDOFF_LIBERTY_ss = $(call handoff_liberty,SS)
HANDOFF_LIBERTY_tt = $(call handoff_liberty,TT)
HANDOFF_LIBERTY_ff = $(call handoff_liberty,FF)

# a script of the layout tool that writes $@ through a partial file, with its log among the work
handoff_log = $(HANDOFF_WORK)/logs/$(notdir $(@D))_$(@F).log
define handoff_run
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "$(2): $@"
	@$(1) $(HANDOFF_SCRIPT) $(2) > $(handoff_log) 2>&1 || { tail -20 $(handoff_log); rm -f $@.part; exit 1; }
	@mv $@.part $@
endef

HANDOFF_BLOCK_ENV = BLOCK_ODB=$(HANDOFF_ODB) BLOCK_SPEF=$(HANDOFF_SPEF)

# copies of the signed-off layout, netlist and parasitics
$(HANDOFF_DIR)/wezen_ll.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wezen_ll.v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wezen_ll.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# the abstract is checked against the block before it is handed over
$(HANDOFF_DIR)/wezen_ll.lef: $(HANDOFF_ODB) flow/handoff_lef.tcl scripts/check_views.tcl
	$(call handoff_run,BLOCK_ODB=$(HANDOFF_ODB) OUT_LEF=$@.part,flow/handoff_lef.tcl)
	@LEF=$@ $(VIEWS_CHECK_ABSTRACT) > $(HANDOFF_WORK)/logs/abstract_check.log 2>&1 \
		|| { grep '^FAIL\|rror' $(HANDOFF_WORK)/logs/abstract_check.log; rm $@; exit 1; }

# timing model and stand-alone constraints of each mode at each corner, each in a session of its own
define handoff_views
$(HANDOFF_DIR)/wezen_ll_$(1)_$(2).lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_SDC_$(1)) flow/handoff_lib.tcl
	$$(call handoff_run,$(HANDOFF_BLOCK_ENV) LIBERTY_FILES="$(HANDOFF_LIBERTY_$(2))" MODE_SDC=$(HANDOFF_SDC_$(1)) \
		VIEW_NAME=$(1)_$(2) OUT_LIB=$$@.part,flow/handoff_lib.tcl)

$(HANDOFF_DIR)/wezen_ll_$(1)_$(2).sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_SDC_$(1)) flow/handoff_sdc.tcl
	$$(call handoff_run,$(HANDOFF_BLOCK_ENV) LIBERTY_FILES="$(HANDOFF_LIBERTY_$(2))" MODE_SDC=$(HANDOFF_SDC_$(1)) \
		VIEW_MODE=$(1) VIEW_CORNER=$(2) OUT_SDC=$$@.part,flow/handoff_sdc.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(mode),$(corner)))))

# The views above are of the fast grade. The base grade's constraints differ in the core clock's
# period and the bounds that follow it, and the timing models serve both grades.
define handoff_base_sdc
$(HANDOFF_DIR)/wezen_ll_$(1)_base_$(2).sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_SDC_$(1)) flow/handoff_sdc.tcl
	$$(call handoff_run,CORE_PERIOD_PS=941 VIEW_GRADE=base $(HANDOFF_BLOCK_ENV) LIBERTY_FILES="$(HANDOFF_LIBERTY_$(2))" \
		MODE_SDC=$(HANDOFF_SDC_$(1)) VIEW_MODE=$(1) VIEW_CORNER=$(2) OUT_SDC=$$@.part,flow/handoff_sdc.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_base_sdc,$(mode),$(corner)))))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/wezen_ll,.gds .v .spef .lef \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib _$(mode)_$(corner).sdc \
	_$(mode)_base_$(corner).sdc)))

.PHONY: views views-check views-check-bad
views: $(HANDOFF_VIEWS)

# checks of the views
# Each mode and corner is timed three times: the block with its own constraints, the block with the hand-off
# constraints, and a top that holds only the model, with the hand-off constraints. The model must agree with
# the block within 5 ps, half the hold uncertainty of every clock, so that it can't use up the margin that the
# uncertainty leaves at the top; its own error is under a picosecond. The hand-off constraints must agree
# within 0.5 ps, for the rounding of their numbers, except where an output loses the clock reconvergence
# credit that a number can't carry, and the timer must hold the same constraints apart from the port delays.
VIEWS_MODEL_TOLERANCE = 5
VIEWS_SDC_TOLERANCE = 0.5
VIEWS_CHECK_DIR = $(HANDOFF_WORK)/check
VIEWS_CHECK_SCRIPT = $(PNR_EXE) -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_views.tcl
HANDOFF_PAIRS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# timing of the block with both constraints, and of the model
define views_timing
$(VIEWS_CHECK_DIR)/$(1)_$(2)/constraints_driven.txt: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_SDC_$(1)) scripts/check_views.tcl
	$$(call handoff_run,$(HANDOFF_BLOCK_ENV) LIBERTY_FILES="$(HANDOFF_LIBERTY_$(2))" SDC=$(HANDOFF_SDC_$(1)) \
		DRIVEN_OUT=$$@.part SDC_OUT=$$(@D)/constraints_written.sdc,scripts/check_views.tcl)

$(VIEWS_CHECK_DIR)/$(1)_$(2)/handoff_driven.txt: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_DIR)/wezen_ll_$(1)_$(2).sdc scripts/check_views.tcl
	$$(call handoff_run,$(HANDOFF_BLOCK_ENV) LIBERTY_FILES="$(HANDOFF_LIBERTY_$(2))" SDC=$(HANDOFF_DIR)/wezen_ll_$(1)_$(2).sdc \
		TIMING_OUT=$$(@D)/handoff_ideal.txt DRIVEN_OUT=$$@.part SDC_OUT=$$(@D)/handoff_written.sdc,scripts/check_views.tcl)

$(VIEWS_CHECK_DIR)/$(1)_$(2)/handoff_ideal.txt: $(VIEWS_CHECK_DIR)/$(1)_$(2)/handoff_driven.txt ;

$(VIEWS_CHECK_DIR)/$(1)_$(2)/model_ideal.txt: $(HANDOFF_DIR)/wezen_ll_$(1)_$(2).lib $(HANDOFF_DIR)/wezen_ll_$(1)_$(2).sdc scripts/check_views.tcl
	$$(call handoff_run,LIBERTY_FILES="$(HANDOFF_LIBERTY_$(2))" MODEL=$(HANDOFF_DIR)/wezen_ll_$(1)_$(2).lib \
		SDC=$(HANDOFF_DIR)/wezen_ll_$(1)_$(2).sdc TIMING_OUT=$$@.part,scripts/check_views.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call views_timing,$(mode),$(corner)))))

VIEWS_TIMING = $(foreach pair,$(HANDOFF_PAIRS),$(addprefix $(VIEWS_CHECK_DIR)/$(pair)/,constraints_driven.txt handoff_driven.txt model_ideal.txt))
VIEWS_CHECK_ABSTRACT = BLOCK_ODB=$(HANDOFF_ODB) TOP_LAYER=M7 $(VIEWS_CHECK_SCRIPT)

# reference, compared timing, tolerance, title and log, then any further settings
views_compare = TIMING_REFERENCE=$(1) COMPARED=$(2) TOLERANCE=$(3) CHECK_LABEL="$(4)" $(6) $(VIEWS_CHECK_SCRIPT) > $(5) 2>&1

# every check runs, and any failure fails the target
views-check: $(VIEWS_TIMING) $(HANDOFF_DIR)/wezen_ll.lef
	@status=0; \
	LEF=$(HANDOFF_DIR)/wezen_ll.lef $(VIEWS_CHECK_ABSTRACT) > $(VIEWS_CHECK_DIR)/abstract.log 2>&1 || status=1; \
	grep -h '^FAIL\|^abstract' $(VIEWS_CHECK_DIR)/abstract.log || status=1; \
	for pair in $(HANDOFF_PAIRS); do \
		$(call views_compare,$(VIEWS_CHECK_DIR)/$$pair/constraints_driven.txt,$(VIEWS_CHECK_DIR)/$$pair/handoff_driven.txt,$(VIEWS_SDC_TOLERANCE),constraints $$pair,$(VIEWS_CHECK_DIR)/$$pair/constraints_check.log,SDC_REFERENCE=$(VIEWS_CHECK_DIR)/$$pair/constraints_written.sdc SDC_COMPARED=$(VIEWS_CHECK_DIR)/$$pair/handoff_written.sdc) || status=1; \
		$(call views_compare,$(VIEWS_CHECK_DIR)/$$pair/handoff_ideal.txt,$(VIEWS_CHECK_DIR)/$$pair/model_ideal.txt,$(VIEWS_MODEL_TOLERANCE),model $$pair,$(VIEWS_CHECK_DIR)/$$pair/model_check.log) || status=1; \
		grep -h 'FAIL\|^constraints \|^model ' $(VIEWS_CHECK_DIR)/$$pair/constraints_check.log $(VIEWS_CHECK_DIR)/$$pair/model_check.log || status=1; \
	done; \
	exit $$status

# The same checks must refuse a model written straight by the timer, which keeps the clock latency in the
# resets' arcs, a model written before the parasitics were read, an abstract that blocks M8 and puts the
# supplies there, and constraints that lost an exception.
VIEWS_BAD_DIR = $(HANDOFF_WORK)/bad
VIEWS_BAD_MODEL_ENV = $(HANDOFF_BLOCK_ENV) LIBERTY_FILES="$(HANDOFF_LIBERTY_ss)" MODE_SDC=$(FUNC_SDC) VIEW_NAME=func_ss

define views_refuse
	@mkdir -p $(VIEWS_BAD_DIR)/$(1)
	$(VIEWS_BAD_MODEL_ENV) OUT_LIB=$(VIEWS_BAD_DIR)/$(1)/wezen_ll_func_ss.lib $(HANDOFF_SCRIPT) tests/cases/views_$(1).tcl \
		> $(VIEWS_BAD_DIR)/$(1)/write.log 2>&1 || { tail -20 $(VIEWS_BAD_DIR)/$(1)/write.log; exit 1; }
	LIBERTY_FILES="$(HANDOFF_LIBERTY_ss)" MODEL=$(VIEWS_BAD_DIR)/$(1)/wezen_ll_func_ss.lib SDC=$(HANDOFF_DIR)/wezen_ll_func_ss.sdc \
		TIMING_OUT=$(VIEWS_BAD_DIR)/$(1)/model_ideal.txt $(VIEWS_CHECK_SCRIPT) > $(VIEWS_BAD_DIR)/$(1)/timing.log 2>&1 \
		|| { tail -20 $(VIEWS_BAD_DIR)/$(1)/timing.log; exit 1; }
	! $(call views_compare,$(VIEWS_CHECK_DIR)/func_ss/handoff_ideal.txt,$(VIEWS_BAD_DIR)/$(1)/model_ideal.txt,$(VIEWS_MODEL_TOLERANCE),$(2),$(VIEWS_BAD_DIR)/$(1)/check.log)
	grep 'FAIL\|^$(2)' $(VIEWS_BAD_DIR)/$(1)/check.log
endef

views-check-bad: $(VIEWS_CHECK_DIR)/func_ss/handoff_ideal.txt $(VIEWS_CHECK_DIR)/func_ss/constraints_driven.txt $(HANDOFF_DIR)/wezen_ll.lef
	$(call views_refuse,plain_model,model with the clock latency in the resets)
	$(call views_refuse,no_parasitics,model without parasitics)
	@mkdir -p $(VIEWS_BAD_DIR)/abstract
	sed 's/LAYER M7 ;/LAYER M8 ;/' $(HANDOFF_DIR)/wezen_ll.lef > $(VIEWS_BAD_DIR)/abstract/wezen_ll.lef
	! cmp -s $(HANDOFF_DIR)/wezen_ll.lef $(VIEWS_BAD_DIR)/abstract/wezen_ll.lef
	! LEF=$(VIEWS_BAD_DIR)/abstract/wezen_ll.lef $(VIEWS_CHECK_ABSTRACT) > $(VIEWS_BAD_DIR)/abstract/check.log 2>&1
	grep '^FAIL\|^abstract' $(VIEWS_BAD_DIR)/abstract/check.log
	@mkdir -p $(VIEWS_BAD_DIR)/constraints
	grep -v 'set_false_path -hold -from \[get_ports' $(HANDOFF_DIR)/wezen_ll_func_ss.sdc > $(VIEWS_BAD_DIR)/constraints/wezen_ll_func_ss.sdc
	! cmp -s $(HANDOFF_DIR)/wezen_ll_func_ss.sdc $(VIEWS_BAD_DIR)/constraints/wezen_ll_func_ss.sdc
	LIBERTY_FILES="$(HANDOFF_LIBERTY_ss)" $(HANDOFF_BLOCK_ENV) SDC=$(VIEWS_BAD_DIR)/constraints/wezen_ll_func_ss.sdc \
		TIMING_OUT=$(VIEWS_BAD_DIR)/constraints/handoff_ideal.txt DRIVEN_OUT=$(VIEWS_BAD_DIR)/constraints/handoff_driven.txt \
		SDC_OUT=$(VIEWS_BAD_DIR)/constraints/handoff_written.sdc \
		$(VIEWS_CHECK_SCRIPT) > $(VIEWS_BAD_DIR)/constraints/timing.log 2>&1 || { tail -20 $(VIEWS_BAD_DIR)/constraints/timing.log; exit 1; }
	! $(call views_compare,$(VIEWS_CHECK_DIR)/func_ss/constraints_driven.txt,$(VIEWS_BAD_DIR)/constraints/handoff_driven.txt,$(VIEWS_SDC_TOLERANCE),constraints without the resets' hold exception,$(VIEWS_BAD_DIR)/constraints/check.log,SDC_REFERENCE=$(VIEWS_CHECK_DIR)/func_ss/constraints_written.sdc SDC_COMPARED=$(VIEWS_BAD_DIR)/constraints/handoff_written.sdc)
	grep 'FAIL\|^constraints without' $(VIEWS_BAD_DIR)/constraints/check.log

# Release 3.1 keeps release 3.0's abstract, so the hand-off LEF must equal the copy in signoff/ line
# for line. Comment lines are skipped, because the first line of a written LEF names the layout tool
# and its version.
LEF_REFERENCE = signoff/wezen_ll_3_0.lef
LEF_COMPARE_LOG = $(HANDOFF_WORK)/lef_compare.log
LEF_BAD_DIR = $(HANDOFF_WORK)/bad/lef

.PHONY: lef-compare lef-compare-bad
lef-compare:
	@for lef in $(LEF_REFERENCE) $(HANDOFF_DIR)/wezen_ll.lef; do \
		test -f $$lef || { echo "lef compare FAIL: $$lef is missing"; exit 1; }; \
	done
	@mkdir -p $(dir $(LEF_COMPARE_LOG))
	@status=0; \
	diff -I '^[[:space:]]*#' $(LEF_REFERENCE) $(HANDOFF_DIR)/wezen_ll.lef > $(LEF_COMPARE_LOG) || status=$$?; \
	if [ $$status = 0 ]; then \
		echo "lef compare PASS: $(HANDOFF_DIR)/wezen_ll.lef equals $(LEF_REFERENCE) but for comment lines"; \
	elif [ $$status = 1 ]; then \
		head -20 $(LEF_COMPARE_LOG); \
		echo "lef compare FAIL: $(HANDOFF_DIR)/wezen_ll.lef differs from $(LEF_REFERENCE), differing lines:" \
			$$(grep '^[<>]' $(LEF_COMPARE_LOG) | grep -cv '^[<>][[:space:]]*#'); \
	else \
		echo "lef compare FAIL: the files could not be compared (diff exit status $$status)"; \
	fi; \
	exit $$status

# the same comparison must refuse core_clk's pin moved up one M4 track (48 nm) and a missing LEF
lef-compare-bad:
	@mkdir -p $(LEF_BAD_DIR)/moved $(LEF_BAD_DIR)/missing
	sed '/^  PIN core_clk$$/,/^  END core_clk$$/s/RECT  0 24.816 0.084 24.84 ;/RECT  0 24.864 0.084 24.888 ;/' \
		$(HANDOFF_DIR)/wezen_ll.lef > $(LEF_BAD_DIR)/moved/wezen_ll.lef
	! cmp -s $(HANDOFF_DIR)/wezen_ll.lef $(LEF_BAD_DIR)/moved/wezen_ll.lef
	! $(MAKE) --no-print-directory lef-compare HANDOFF_DIR=$(LEF_BAD_DIR)/moved \
		LEF_COMPARE_LOG=$(LEF_BAD_DIR)/moved/compare.log > $(LEF_BAD_DIR)/moved/check.log 2>&1
	grep '^lef compare FAIL: .* differing lines: 2$$' $(LEF_BAD_DIR)/moved/check.log
	rm -f $(LEF_BAD_DIR)/missing/wezen_ll.lef
	! $(MAKE) --no-print-directory lef-compare HANDOFF_DIR=$(LEF_BAD_DIR)/missing \
		LEF_COMPARE_LOG=$(LEF_BAD_DIR)/missing/compare.log > $(LEF_BAD_DIR)/missing/check.log 2>&1
	grep '^lef compare FAIL: .* is missing' $(LEF_BAD_DIR)/missing/check.log
