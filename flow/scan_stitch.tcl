set db [ord::get_db]
set block [ord::get_db_block]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

# clock domain of a clock net, traced back through buffers and clock gates to its test clock mux
proc clock_domain {net} {
    if {[info exists ::scan_domain_of($net)]} {
        return $::scan_domain_of($net)
    }
    set domain ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^u_(\w+)_clock_mux\.} [$inst getName] -> domain]} {
            set ::scan_root_of($domain) $net
        } elseif {[string match {ICG*} [[$inst getMaster] getName]]} {
            set domain [clock_domain [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set domain [clock_domain [[$inst findITerm A] getNet]]
        } else {
            utl::error FLW 910 "clock net [$net getName] is driven by [$inst getName], which the chains cannot trace"
        }
    }
    set ::scan_domain_of($net) $domain
    return $domain
}

# inversions between a clock net and its clock mux
proc clock_inverted {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $inverted
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {INV*} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match {BUF*} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match {ICG*} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $inverted
        }
    }
}

# capturing edge of a chain element, H for rising and L for falling
proc flop_edge {flop} {
    set edge [expr {[string match {SDFL*} [[$flop getMaster] getName]] ? "L" : "H"}]
    if {[clock_inverted [[$flop findITerm CLK] getNet]]} {
        set edge [expr {$edge eq "H" ? "L" : "H"}]
    }
    return $edge
}

# cells in strips 5 um wide, up one strip and down the next
proc serpentine {insts} {
    set strip [ord::microns_to_dbu 5.0]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# scan input of a chain element: SI of a scan flop, B1 of a reset flop's multiplexer
proc scan_input {flop} {
    set mux [[ord::get_db_block] findInst "[$flop getName]_scan_mux"]
    if {$mux ne "NULL"} {
        return [$mux findITerm B1]
    }
    return [$flop findITerm SI]
}

# scan flops by domain and edge; every other flop is listed with its reason
set off_chain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master] || [regexp {^DFFASRHQN} $master]} {
        if {[$block findInst "[$inst getName]_scan_mux"] eq "NULL" && ![string match SDF* $master]} {
            lappend off_chain [list [$inst getName] "set or reset flop without a scan multiplexer"]
            continue
        }
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
            utl::error FLW 911 "scan flop [$inst getName] has no clock"
        }
        lappend flops($domain,[flop_edge $inst]) $inst
    } elseif {[regexp {^DFF} $master]} {
        lappend off_chain [list [$inst getName] "$master has no scan twin"]
    }
}

# Every chain starts in the transmit or a lane domain and ends in the core domain, whose clock
# times the scan outputs in the functional mode. No chain then starts on a falling-edge flop,
# which would take the scan input within half a core cycle. The core's falling-edge flops lead
# its part of the chains.
set lanes {}
set core {}
foreach domain {tx rx0 rx1 rx2 rx3 core} {
    foreach edge {L H} {
        if {[info exists flops($domain,$edge)]} {
            lappend [expr {$domain eq "core" ? "core" : "lanes"}] {*}[serpentine $flops($domain,$edge)]
            unset flops($domain,$edge)
        }
    }
}
if {[array size flops]} {
    utl::error FLW 912 "scan flops in unplanned clock domains: [array names flops]"
}

proc share {items count index} {
    set total [llength $items]
    return [lrange $items [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
}

set total [expr {[llength $lanes] + [llength $core]}]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [concat [share $lanes $chain_count $chain] [share $core $chain_count $chain]]
    set length [llength $members]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }

    # Each element captures on its own edge after the one before it, counted in half cycles from
    # a scan input driven after a falling edge. The latency is in whole cycles up to the next falling edge.
    set previous_domain ""
    set previous_edge ""
    set half_cycle 1
    set elements {}
    foreach flop $members {
        set domain [clock_domain [[$flop findITerm CLK] getNet]]
        set edge [flop_edge $flop]
        if {$domain eq $previous_domain && $previous_edge eq "H" && $edge eq "L"} {
            utl::error FLW 913 "chain $chain: falling-edge flop [$flop getName] follows a rising-edge one"
        }

        # A lockup latch clocked by the domain that is left, and placed among its flops, holds
        # the data over the phase in which the next domain's clock may still arrive. It opens low
        # ahead of a rising-edge flop and high ahead of a falling-edge one.
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch_master [expr {$edge eq "H" ? "DLLx1_ASAP7_75t_L" : "DHLx1_ASAP7_75t_L"}]
            set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_${chain}_$lockup_count"]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect $::scan_root_of($previous_domain)
            set source [output_net $latch Q]
            $latch setLocation {*}[$previous_flop getLocation]
            $latch setPlacementStatus PLACED
            lappend elements [list [$latch getName] $previous_domain latch]
            incr lockup_count
        }

        [scan_input $flop] connect $source
        set source [output_net $flop QN]
        set parity [expr {$edge eq "H" ? 0 : 1}]
        set half_cycle [expr {$half_cycle + 1 + (($half_cycle + 1) % 2 != $parity)}]
        lappend elements [list [$flop getName] $domain $edge]
        set previous_domain $domain
        set previous_edge $edge
        set previous_flop $flop
    }

    set last [lindex $members end]
    if {[string match {*stage1*} [$last getName]]} {
        utl::error FLW 914 "chain $chain ends on a synchronizer's first stage, [$last getName]"
    }

    # the scan output takes the last flop's QN, in place of the constant that the RTL ties to it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {![string match {TIE*} [[$inst getMaster] getName]]} {
                utl::error FLW 917 "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
            }
            odb::dbInst_destroy $inst
        }
        $scan_out disconnect
        odb::dbNet_destroy $tied
    }
    $scan_out connect $source

    set latency [expr {($half_cycle + 1) / 2}]
    set inversions [llength $members]
    puts $report "chain $chain flops $length latency $latency inverted [expr {$inversions % 2}] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach element $elements {
        puts $report "  [join $element { }]"
    }
    utl::info FLW 915 "scan chain $chain: $length flops, latency $latency cycles, $inversions inversions, from [lindex $elements 0 1] to [lindex $elements end 1]"
}
puts $report "off chain [llength $off_chain]"
foreach entry $off_chain {
    puts $report "  [join $entry { : }]"
}
close $report
utl::info FLW 916 "scan: $total flops in $chain_count chains, $lockup_count lockup latches, [llength $off_chain] flops off the chains"

# supplies of the new latches
global_connect

source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
