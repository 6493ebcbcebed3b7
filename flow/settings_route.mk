# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_constant_trees.tcl
export CONSTANT_TREE_SLEW_MARGIN = 10
