# Leaf wires are estimated on M5. The levels above the leaves are routed on M6 and M7, which
# also prices them there while the tree is built, so it needs fewer buffers to cross the block.
set_wire_rc -clock -layer M5
set_routing_layers -clock M6-M7

# test clock muxes stay beside their pins on the west edge, where each tree starts
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_*_clock_mux.*} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Placement buffers test_clk as a data input, because the functional constraints define no clock
# on it. A BUFx2 there took 33 ps to drive the six muxes' test inputs, so it is sized up and kept
# from later repairs.
set test_clock_net [[[ord::get_db_block] findBTerm test_clk] getNet]
foreach iterm [$test_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
        $inst setDoNotTouch 1
        utl::info FLW 919 "clock tree: test_clk port buffer [$inst getName] is a BUFx12f"
    }
}

# The tree builder would give the macros a separate tree that arrives up to 150 ps before the
# registers, and the lockup latches sit on the roots. Their clock pins are taken off here and
# hung on leaves of the register trees once these are built.
set ::hung_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match {scan_lockup_*} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
            set mux [[$net getFirstOutput] getInst]
            if {![regexp {^u_(\w+)_clock_mux\.} [$mux getName] -> domain]} {
                utl::error FLW 921 "[$inst getName] is clocked from [$mux getName], not from a clock root"
            }
            lappend ::hung_clock_pins [list $iterm $domain]
            $iterm disconnect
        }
    }
}
utl::info FLW 920 "clock tree: [llength $::hung_clock_pins] macro and lockup latch clock pins taken off their roots"
