foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model would count the ports' driving cell into every arc and hide hold at the top, so the
# constraints are read without their driving cells. The top adds its own source latency.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
rename set_driving_cell {}
rename constraints_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name wezen_ll_$corner -cell_name wezen_ll $::env(VIEWS_DIR)/wezen_ll_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/wezen_ll.lef
}
