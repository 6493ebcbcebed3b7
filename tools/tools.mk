SYNTH_EXE ?= $(shell command -v gatesyn)
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= $(shell command -v eqcheck)

# the stock flow runs on the layout tool, with its own netlist handed over
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(shell command -v yosys)

# synthesis, on a pinned thread count so that its result repeats
SYNTH_THREADS = 4
SYNTH_REPORTS = $(SYNTH_DIR)/reports
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_REFERENCE = $(SYNTH_DIR)/reference.v

$(STAMPS)/synth.done: $(STAMPS)/synth.md5
	rm -rf $(SYNTH_STAGES) && mkdir -p $(SYNTH_REPORTS) $(SYNTH_STAGES)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_OUT=$(SYNTH_DIR)/synth.v SYNTH_STAGES=$(SYNTH_STAGES) \
	SYNTH_REPORTS=$(SYNTH_REPORTS) LIB_DIR=$(ASAP7_LIB_DIR) MACRO_LIBS="$(MACRO_LIB_FILES)" \
	$(SYNTH_EXE) --run-record $(SYNTH_REPORTS)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_EXE) ref --top wezen_ll $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --remove-port scan_out --findings $(SYNTH_REPORTS)/findings.txt \
		-o $(SYNTH_REFERENCE) $(RTL_FILES) > $(SYNTH_DIR)/reference.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/reference.log; exit 1; }
	cmp -s $(SYNTH_DIR)/synth.v $(SYNTH_NETLIST) || cp $(SYNTH_DIR)/synth.v $(SYNTH_NETLIST)
	grep -h 'FLOW-040\|SDC-00[0-9]' $(SYNTH_DIR)/synth.log || true
	touch $@

# equivalence of the placed netlist with the RTL, run in the real folder with its inputs one below
EQUIV_DIR = $(realpath $(FLOW_WORK))/equiv

$(STAMPS)/equiv.done: $(STAMPS)/equiv.md5
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_REFERENCE) $(SYNTH_REFERENCE).boxes $(EQUIV_DIR)/in/
	cp $(PLACED_NETLIST) $(EQUIV_DIR)/in/placed.v
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/placed.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: wezen_ll" \
		"verilog_design2_top: wezen_ll" \
		"liberty_files: [$(shell echo $(SLOW_LIBERTY) | sed 's/ /, /g')]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: [core_clk, tx_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, test_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"hints: ['in/stages']" \
		"threads: $(FLOW_THREADS)" \
		"budget_wall_s: 1200" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; echo "equivalence exit $$status"; test $$status -eq 0
	touch $@
