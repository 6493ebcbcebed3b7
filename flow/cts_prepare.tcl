# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# test clock muxes stay beside their pins on the west edge, where each tree starts
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_*_clock_mux.*} [$inst getName]]} {
        $inst setPlacementStatus FIRM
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
