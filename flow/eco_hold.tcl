foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# hold buffer in front of the lane 2 valid flop
set endpoint {u_rx_front.g_lane[2].u_aligner.valid_in$_DFF_PP0_/D}
set input_net [[$block findITerm $endpoint] getNet]
remove_fillers
global_route -start_incremental

# The hold buffers (HB*xp*) are on the dont-use list, so a plain BUFx2 gives the delay. Its
# names get a number appended by the tool.
set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [sta::find_pin $endpoint] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name eco_hold_rx_valid2 -net_name eco_hold_rx_valid2]]
set buffer_net [[$buffer findITerm Y] getNet]

# legalize the new cell alone
set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# reroute the split net
# insert_buffer already drops the wires of the net it splits, so only wires still present are destroyed.
foreach net [list $input_net $buffer_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

# views
write_db $::env(RESULTS_DIR)/7_eco.odb

# The M5 blockages over the macro pins only steer the router. They are left out of the DEF, as in
# the flow's final stage.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/7_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/7_eco.v
