# the equivalence proof of the ECO's netlist, with the settings of the flow's own proof
$(ECO_STAMPS)/equiv.done: $(ECO_NOSCAN) eco-synth
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	cp $(ECO_WORK)/flow/synth/reference.v $(ECO_WORK)/flow/synth/reference.v.boxes $(ECO_EQUIV_DIR)/in/
	cp $(ECO_NOSCAN) $(ECO_EQUIV_DIR)/in/placed.v
	cp -r $(ECO_WORK)/flow/synth/stages $(ECO_EQUIV_DIR)/in/stages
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
		"budget_wall_s: 1800" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -2 run.log; echo "equivalence exit $$status"; test $$status -eq 0
	touch $@
