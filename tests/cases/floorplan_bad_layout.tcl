read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# one buffer macro pushed onto its neighbour and half out of the core
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        lassign [$inst getOrigin] x y
        $inst setOrigin [expr {$x + 4001}] [expr {$y + 20001}]
        $inst setPlacementStatus LOCKED
        break
    }
}

# one cell off its ground
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        [$inst findITerm VSS] disconnect
        break
    }
}

write_db $::env(BAD_ODB)
