# scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -max_skew 40 -max_sink_slew 50 -apply_ndr none \
    -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" -root_buf BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/wezen_ll_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/wezen_ll_shift.sdc
export HOLD_SLACK_MARGIN = 2

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
