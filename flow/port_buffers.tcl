# Every signal port keeps a buffer of its own. Port buffering skips inputs under case analysis
# (the scan inputs), the chains were stitched to the scan ports after it, and timing-driven
# placement can take a port buffer out (rx_valid2 in r09), so the missing ones are added here
# and every port buffer is kept from later repairs.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_ports {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 test_clk}
set added 0
set kept 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 0} {
        continue
    }

    # high-fanout inputs such as scan_en get their buffer trees from repair
    if {[llength $pins] > 16} {
        continue
    }
    if {[llength $pins] == 1} {
        set inst [[lindex $pins 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
            continue
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_[string map {[ _ ] {}} $name]"]
    set inner [odb::dbNet_create $block "port_buffer_[string map {[ _ ] {}} $name]_net"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
}
global_connect
utl::info FLW 918 "ports: $added port buffers added, $kept kept from later repairs"
