read_db $::env(ODB)
set block [ord::get_db_block]
set padding [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
set size [expr {double([$padding getWidth]) * [$padding getHeight] / ($micron * $micron)}]

# one more buffer named as a hold cell on every chain hop, ahead of each SI and scan multiplexer B1
set added 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
        set input [$inst findITerm SI]
    } elseif {[string match *_scan_mux [$inst getName]]} {
        set input [$inst findITerm B1]
    } else {
        continue
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        continue
    }
    set buffer [odb::dbInst_create $block $padding hold[expr {900000 + $added}]]
    set padded [odb::dbNet_create $block hold_padding$added]
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    $input connect $padded
    lassign [[$input getInst] getOrigin] x y
    $buffer setOrigin $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
puts [format "padded: %d buffers ahead of scan inputs, %.1f um2" $added [expr {$added * $size}]]
write_db $::env(BAD_ODB)
