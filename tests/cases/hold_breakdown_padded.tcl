read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set padding [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# standard-cell area, and the hold cells that it already holds
set cell_area 0.0
set hold_area 0.0
set scan_inputs {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
    set input [$inst findITerm SI]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend scan_inputs $input
    }
}

# a wide buffer ahead of scan inputs until hold cells pass 9% of the area
set size [expr {double([$padding getWidth]) * [$padding getHeight] / ($micron * $micron)}]
set added 0
foreach input $scan_inputs {
    if {$hold_area > 0.09 * $cell_area} {
        break
    }
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $padding hold[expr {900000 + $added}]]
    set padded [odb::dbNet_create $block hold_padding$added]
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    $input connect $padded
    lassign [[$input getInst] getOrigin] x y
    $buffer setOrigin $x $y
    $buffer setPlacementStatus PLACED
    set cell_area [expr {$cell_area + $size}]
    set hold_area [expr {$hold_area + $size}]
    incr added
}
puts [format "padded: %d buffers ahead of scan inputs, hold cells %.1f of %.1f um2" $added $hold_area $cell_area]
write_db $::env(BAD_ODB)
