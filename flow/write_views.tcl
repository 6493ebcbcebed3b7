read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def

# netlist without taps, and a copy without the scan outputs for the equivalence check
set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} {
            lappend taps [$master getName]
        }
    }
}
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/$::env(STAGE).v
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/$::env(STAGE)_noscan.v
