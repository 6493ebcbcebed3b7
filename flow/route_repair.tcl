# The technology LEF gives vias no resistance, so extraction would leave them out. The platform's
# values go on the via layers, as sign-off's extraction has them.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# both modes on extracted wires, then hold repair where the estimates were wrong
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)
source $::env(FLOW_DIR)/cts_modes.tcl
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
