read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set padding [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# standard-cell area, and the data inputs of the flops
set cell_area 0.0
set data_inputs {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    set input [$inst findITerm D]
    if {[regexp {^(SDF|DFF)} [$master getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend data_inputs $input
    }
}

# a wide buffer, named as repair names its own, ahead of flop inputs until 3% of the area is added
set size [expr {double([$padding getWidth]) * [$padding getHeight] / ($micron * $micron)}]
set added 0
foreach input $data_inputs {
    if {$added * $size > 0.03 * $cell_area} {
        break
    }
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $padding rebuffer[expr {900000 + $added}]]
    set padded [odb::dbNet_create $block rebuffer_padding$added]
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    $input connect $padded
    lassign [[$input getInst] getOrigin] x y
    $buffer setOrigin $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
puts [format "padded: %d repair buffers ahead of flop inputs, %.1f um2 added to %.1f um2" \
    $added [expr {$added * $size}] $cell_area]
write_db $::env(BAD_ODB)
