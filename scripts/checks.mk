SHELL := /bin/bash
.DEFAULT_GOAL := own-checks

ifndef PNR_EXE
include tools/tools.mk
endif

CHECKS_BUILD ?= build/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
FUNC_SDC ?= constraints/wezen_ll_func.sdc
SHIFT_SDC ?= constraints/wezen_ll_shift.sdc
FLOORPLAN_ODB ?= $(dir $(ODB))2_floorplan.odb
SCAN_REPORT ?= $(subst /results/,/reports/,$(dir $(FLOORPLAN_ODB)))scan_chains.rpt
SPEF ?=
CHECK_THREADS ?= 4
PENDING_FILE ?= signoff/pending

# limits left empty take the scripts' own defaults
CHECK_ENV = ODB=$(ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) SPEF=$(SPEF) PNR_EXE=$(PNR_EXE) \
	PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	SCAN_REPORT=$(SCAN_REPORT) PENDING_FILE=$(PENDING_FILE) CHECK_THREADS=$(CHECK_THREADS) HOLD_FIX_MAX_PCT=$(HOLD_FIX_MAX_PCT) \
	SCAN_BUFFERS_PER_FLOP_MAX=$(SCAN_BUFFERS_PER_FLOP_MAX) INSERTION_MAX_PS=$(INSERTION_MAX_PS)
CHECK_RUN = $(PNR_EXE) -no_init -threads $(CHECK_THREADS) -exit

# each check prints its table and keeps the whole log
define run_check
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_ENV) $(CHECK_RUN) scripts/$(1).tcl > $(CHECKS_BUILD)/$(1).log 2>&1; \
		status=$$?; grep -v '^read \|^\[\|^generated-by\|^  [A-Za-z0-9]*_ASAP7_75t_[A-Z]*$$' $(CHECKS_BUILD)/$(1).log; exit $$status
endef

.PHONY: clock-report hold-breakdown cell-mix own-checks
clock-report:
	$(call run_check,clock_report)

hold-breakdown:
	$(call run_check,hold_breakdown)

cell-mix:
	$(call run_check,cell_mix)

# all three run, and any failure fails the target
own-checks:
	@status=0; \
	for check in clock-report hold-breakdown cell-mix; do \
		$(MAKE) --no-print-directory -f scripts/checks.mk $$check || status=1; \
	done; \
	exit $$status

# each check must refuse a damaged copy of the same database, and its log must name every limit
# or fault given in the last argument
SLOW_LIBERTY_FILES = $(foreach vt,LVT SLVT RVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*))))) \
	$(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x28.lib
BAD = $(CHECKS_BUILD)/bad

define refuse
	@mkdir -p $(BAD)
	$(2) ODB=$(ODB) BAD_ODB=$(BAD)/$(1).odb $(CHECK_RUN) tests/cases/$(1).tcl > $(BAD)/$(1).log 2>&1 \
		|| { tail -5 $(BAD)/$(1).log; exit 1; }
	grep -h '^[A-Za-z ]*: ' $(BAD)/$(1).log | grep -v '^read \|^Error'
	! $(MAKE) --no-print-directory -f scripts/checks.mk $(3) ODB=$(BAD)/$(1).odb FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
		CHECKS_BUILD=$(BAD)/$(1) > $(BAD)/$(1).check.log 2>&1
	@for pattern in $(4); do \
		grep -q -E -e "$$pattern" $(BAD)/$(1).check.log || { echo "$(1): no line matches '$$pattern'"; exit 1; }; \
	done
	grep 'missed\|FAIL' $(BAD)/$(1).check.log
endef

CLOCK_REFUSALS = '^func +core_clk +SS +skew .* missed$$' '^func +core_clk +SS +insertion .* missed$$' \
	'^func +core_clk +SS +macro skew .* missed$$'
HOLD_REFUSALS = '\(HOLD_FIX_MAX_PCT\): missed$$' '\(SCAN_BUFFERS_PER_FLOP_MAX\): missed$$'
CHAIN_REFUSALS = '^hold FAIL: the scan input of .* cannot be traced'

.PHONY: clock-report-bad hold-breakdown-bad cell-mix-bad own-checks-bad
clock-report-bad:
	$(call refuse,clock_report_unbalanced,LIBERTY="$(SLOW_LIBERTY_FILES)" FUNC_SDC=$(FUNC_SDC),clock-report,$(CLOCK_REFUSALS))

hold-breakdown-bad:
	$(call refuse,hold_breakdown_padded,,hold-breakdown,$(HOLD_REFUSALS))
	$(call refuse,hold_breakdown_open_chain,,hold-breakdown,$(CHAIN_REFUSALS))

cell-mix-bad:
	$(call refuse,cell_mix_all_slvt,,cell-mix,missed)

own-checks-bad: clock-report-bad hold-breakdown-bad cell-mix-bad

# transmit lane FIFO alone, at the core clock of both grades
LANE_FIFO_PERIODS ?= 0.8 0.941
LANE_FIFO_BAD = build/lane_fifo_bad
LANE_FIFO_SYNC_BAD = build/lane_fifo_sync_bad

.PHONY: lane-fifo lane-fifo-bad lane-fifo-sync-bad
lane-fifo:
	LANE_FIFO_PERIODS="$(LANE_FIFO_PERIODS)" tools/lane_fifo_run.sh rtl

# every run must fail with bit 1 of the Gray read pointer stuck at 1
lane-fifo-bad:
	rm -rf $(LANE_FIFO_BAD) && mkdir -p $(LANE_FIFO_BAD) && cp -r rtl $(LANE_FIFO_BAD)/rtl
	patch -s -p1 -d $(LANE_FIFO_BAD) < tests/lane_fifo/read_gray_stuck.patch
	! LANE_FIFO_OUT=$(LANE_FIFO_BAD)/out LANE_FIFO_PERIODS="$(LANE_FIFO_PERIODS)" tools/lane_fifo_run.sh $(LANE_FIFO_BAD)/rtl
	@for period in $(LANE_FIFO_PERIODS); do \
		grep -q '^LANEFIFO FAIL' $(LANE_FIFO_BAD)/out/run_$$period.log \
			|| { echo "lane-fifo-bad: the run at $$period ns did not fail"; exit 1; }; \
	done

# receive lane aligner alone, every lane number, with gaps in rx_valid during training
LANE_ALIGNER_BAD = build/lane_aligner_bad

.PHONY: lane-aligner lane-aligner-bad
lane-aligner:
	tools/lane_aligner_run.sh rtl

# the run must fail when a cycle without valid restarts the count of training words
lane-aligner-bad:
	rm -rf $(LANE_ALIGNER_BAD) && mkdir -p $(LANE_ALIGNER_BAD) && cp -r rtl $(LANE_ALIGNER_BAD)/rtl
	patch -s -p1 -d $(LANE_ALIGNER_BAD) < tests/lane_aligner/training_gap_clear.patch
	! LANE_ALIGNER_OUT=$(LANE_ALIGNER_BAD)/out tools/lane_aligner_run.sh $(LANE_ALIGNER_BAD)/rtl
	grep -q '^LANEALIGN FAIL' $(LANE_ALIGNER_BAD)/out/run.log \
		|| { echo "lane-aligner-bad: the run did not fail on a check"; exit 1; }

# every run must fail with bit 1 of the read pointer's synchronizer into the write domain stuck at 1
lane-fifo-sync-bad:
	rm -rf $(LANE_FIFO_SYNC_BAD) && mkdir -p $(LANE_FIFO_SYNC_BAD) && cp -r rtl $(LANE_FIFO_SYNC_BAD)/rtl
	patch -s -p1 -d $(LANE_FIFO_SYNC_BAD) < tests/lane_fifo/read_sync_stuck.patch
	! LANE_FIFO_OUT=$(LANE_FIFO_SYNC_BAD)/out LANE_FIFO_PERIODS="$(LANE_FIFO_PERIODS)" tools/lane_fifo_run.sh $(LANE_FIFO_SYNC_BAD)/rtl
	@for period in $(LANE_FIFO_PERIODS); do \
		grep -q '^LANEFIFO FAIL' $(LANE_FIFO_SYNC_BAD)/out/run_$$period.log \
			|| { echo "lane-fifo-sync-bad: the run at $$period ns did not fail"; exit 1; }; \
	done

# configuration decoder alone, at the core clock of both grades
CONFIG_DECODER_PERIODS ?= 0.8 0.941
CONFIG_DECODER_BAD = build/config_decoder_bad

.PHONY: config-decoder config-decoder-bad
config-decoder:
	CONFIG_DECODER_PERIODS="$(CONFIG_DECODER_PERIODS)" tools/config_decoder_run.sh rtl

# every run must fail on the low bitmap with the bit of VL7 in row 20 updated without a report
config-decoder-bad:
	rm -rf $(CONFIG_DECODER_BAD) && mkdir -p $(CONFIG_DECODER_BAD) && cp -r rtl $(CONFIG_DECODER_BAD)/rtl
	patch -s -p1 -d $(CONFIG_DECODER_BAD) < tests/config_decoder/low_parity_inverted.patch
	! CONFIG_DECODER_OUT=$(CONFIG_DECODER_BAD)/out CONFIG_DECODER_PERIODS="$(CONFIG_DECODER_PERIODS)" tools/config_decoder_run.sh $(CONFIG_DECODER_BAD)/rtl
	@for period in $(CONFIG_DECODER_PERIODS); do \
		grep -q '^CFGDEC FAIL .*low bitmap' $(CONFIG_DECODER_BAD)/out/run_$$period.log \
			|| { echo "config-decoder-bad: the run at $$period ns did not fail on the low bitmap"; exit 1; }; \
	done

# destriper alone, from two seeds
DESTRIPER_BAD = build/destriper_bad

.PHONY: destriper destriper-bad
destriper:
	tools/destriper_run.sh rtl

# every run must fail with bit 8 of the frame count stuck at 0
destriper-bad:
	rm -rf $(DESTRIPER_BAD) && mkdir -p $(DESTRIPER_BAD) && cp -r rtl $(DESTRIPER_BAD)/rtl
	patch -s -p1 -d $(DESTRIPER_BAD) < tests/destriper/remaining_bit8_stuck.patch
	! DESTRIPER_OUT=$(DESTRIPER_BAD)/out tools/destriper_run.sh $(DESTRIPER_BAD)/rtl
	@for seed in $${DESTRIPER_SEEDS:-1 2}; do \
		grep -q '^DESTRIPER FAIL' $(DESTRIPER_BAD)/out/run_$$seed.log \
			|| { echo "destriper-bad: the run from seed $$seed did not fail"; exit 1; }; \
	done
