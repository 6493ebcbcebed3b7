# The trees of scan_en and test_mode carry a constant in both modes, so neither mode computes
# their slew and the repairs above skip them, while sign-off judges it. The repair after placement
# had sized one of their inverters down to INVxp33 on 48 um of wire (0.39 ns at SS, run r34).
# Their case analysis is lifted for one more repair on the global routes, then set again.
set tree_ports [get_ports {scan_en test_mode}]
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $tree_ports
}
set_mode func

estimate_parasitics -global_routing
repair_design -verbose -slew_margin $::env(CONSTANT_TREE_SLEW_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_constant_trees.rpt

# the same ports as the mode constraints hold them
set_mode func
set_case_analysis 0 $tree_ports
set_mode shift
set_case_analysis 1 $tree_ports
set_mode func

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
