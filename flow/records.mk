RECORDS ?= $(FLOW_WORK)/records
RECORDS_ODB = $(or $(ODB),$(FINAL).odb)
RECORDS_SPEF = $(or $(SPEF),$(FINAL).spef)
RECORDS_DEF = $(or $(DEF),$(FINAL).def)
RECORDS_JOBS ?= 2
RECORDS_THREADS ?= 1
RECORD_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(RECORDS)/sessions/$(mode)_$(corner).txt))
SHIFT_SDC ?= constraints/wezen_ll_shift.sdc
PICTURE ?= $(REPORTS)/wezen_ll.png
PYTHON_EXE ?= python3

# Liberty of one corner, SS, TT or FF
record_liberty = $(call kit_liberty,$(1)) $(MACRO_LIB_FILES)

# one mode at one corner: mode, corner, constraints, record file
define record_session
	RECORD_MODE=$(1) RECORD_CORNER=$(2) SDC=$(3) RECORD_FILE=$(4) LIBERTY="$(call record_liberty,$(2))" \
		ODB=$(RECORDS_ODB) SPEF=$(RECORDS_SPEF) \
		$(PNR_EXE) -no_init -threads $(RECORDS_THREADS) -exit scripts/clock_slack.tcl > $(basename $(4)).log 2>&1
endef

session_mode = $(word 1,$(subst _, ,$(1)))
session_corner = $(word 2,$(subst _, ,$(1)))

$(RECORDS)/sessions/%.txt: $(RECORDS_ODB) $(RECORDS_SPEF) scripts/clock_slack.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(call record_session,$(call session_mode,$*),$(call session_corner,$*),$(if $(filter func,$(call session_mode,$*)),$(FUNC_SDC),$(SHIFT_SDC)),$@) \
		|| { tail -20 $(basename $@).log; exit 1; }

# Every session is timed again on each call, because the database can be named on the command line
# and an older record would then look up to date.
records: $(RECORDS_ODB) $(RECORDS_SPEF)
	rm -rf $(RECORDS)/sessions
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(RECORDS_JOBS) $(RECORD_SESSIONS) \
		ODB=$(RECORDS_ODB) SPEF=$(RECORDS_SPEF)
	RECORD_TABLE=$(RECORDS)/timing.rst RECORD_CSV=$(RECORDS)/timing.csv RECORD_FILES="$(RECORD_SESSIONS)" \
		$(PNR_EXE) -no_init -threads 1 -exit scripts/clock_slack.tcl > $(RECORDS)/timing.log 2>&1 \
		|| { tail -20 $(RECORDS)/timing.log; exit 1; }
	python3 -m docutils --halt=warning $(RECORDS)/timing.rst $(RECORDS)/timing.html
	grep -v '^read \|^\[\|^generated-by' $(RECORDS)/timing.log

# the same session must refuse constraints under which a clock reaches no register
records-bad: $(RECORDS_ODB) $(RECORDS_SPEF)
	@mkdir -p $(RECORDS)/bad
	! $(call record_session,func,SS,tests/cases/records_clock_missing.sdc,$(RECORDS)/bad/func_SS.txt)
	grep '^records FAIL: clock rx_clk3 captures no path' $(RECORDS)/bad/func_SS.log

# pictures of the routed layout and of the placement by unit
$(PICTURE): $(RECORDS_DEF) scripts/unit_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py --view routing --def $(RECORDS_DEF) --lef $(LEF_FILES) --out $@ \
		> $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	grep '^routing: ' $(basename $@).log

$(RECORDS)/units.png: $(RECORDS_DEF) scripts/unit_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py --view units --def $(RECORDS_DEF) --lef $(LEF_FILES) --out $@ \
		> $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	grep '^unit \|^cells: ' $(basename $@).log

.PHONY: records records-bad picture unit-picture
picture: $(PICTURE)
unit-picture: $(RECORDS)/units.png

# setup slack by clock, class and unit at each corner, with the worst paths' stages and the
# crossbar ports' budgets, on a database of any stage: the placement estimate before routing, or
# the extracted parasitics when SLACK_SPEF is given. Each mode and corner is a session of its own.
SLACK_ODB ?= $(RESULTS)/4_1_cts.odb
SLACK_SPEF ?=
SLACK_OUT ?= $(REPORTS)/slack_classes
SLACK_CORNERS ?= SS
.PHONY: slack-classes
slack-classes: $(SLACK_ODB)
	mkdir -p $(SLACK_OUT)
	@status=0; for corner in $(SLACK_CORNERS); do for mode in func shift; do \
		ODB=$(SLACK_ODB) SPEF=$(SLACK_SPEF) SDC=constraints/wezen_ll_$$mode.sdc SLACK_CORNER=$$corner \
		LIBERTY="$$(case $$corner in SS) echo '$(call kit_liberty,SS)';; TT) echo '$(call kit_liberty,TT)';; FF) echo '$(call kit_liberty,FF)';; esac) $(MACRO_LIB_FILES)" \
		SLACK_MODE=$$mode SLACK_REPORT=$(SLACK_OUT)/$${mode}_$$corner.txt PLATFORM_DIR=$(ASAP7_DIR) \
			$(PNR_EXE) -no_init -threads 2 -exit scripts/slack_classes.tcl > $(SLACK_OUT)/$${mode}_$$corner.log 2>&1 & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -q -n 1 $(SLACK_OUT)/*.log; exit $$status
