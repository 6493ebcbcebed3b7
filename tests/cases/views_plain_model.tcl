# a model written straight by the timer from the constraints without their driving cells
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_db $::env(BLOCK_ODB)
read_spef $::env(BLOCK_SPEF)

rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wezen_ll_$::env(VIEW_NAME) -cell_name wezen_ll $::env(OUT_LIB)
