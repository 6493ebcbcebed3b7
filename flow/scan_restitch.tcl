set block [ord::get_db_block]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

# clock domain of a clock net, traced back through the tree and clock gates to its test clock mux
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
        } elseif {[clock_input $inst] ne ""} {
            set domain [clock_domain [[clock_input $inst] getNet]]
        } else {
            utl::error FLW 960 "clock net [$net getName] is driven by [$inst getName], which the chains cannot trace"
        }
    }
    set ::scan_domain_of($net) $domain
    return $domain
}

# clock input and output of a tree cell, empty for any other cell
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match {ICG*} $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^(BUF|INV)} $master]} {
        return [$inst findITerm A]
    }
    return ""
}

proc clock_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match {ICG*} $master]} {
        return [$inst findITerm GCLK]
    }
    if {[regexp {^(BUF|INV)} $master]} {
        return [$inst findITerm Y]
    }
    return ""
}

# inversions between a clock net and its clock mux
proc clock_inverted {net} {
    if {[info exists ::scan_inverted_of($net)]} {
        return $::scan_inverted_of($net)
    }
    set inverted 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input ne ""} {
            set inverted [clock_inverted [$input getNet]]
            if {[string match {INV*} [[$inst getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
        }
    }
    set ::scan_inverted_of($net) $inverted
    return $inverted
}

# capturing edge of a chain element, H for rising and L for falling
proc flop_edge {flop} {
    set edge [expr {[string match {SDFL*} [[$flop getMaster] getName]] ? "L" : "H"}]
    if {[clock_inverted [[$flop findITerm CLK] getNet]]} {
        set edge [expr {$edge eq "H" ? "L" : "H"}]
    }
    return $edge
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

# scan input of a chain element: SI of a scan flop, B1 of a reset flop's multiplexer, D of a latch
proc scan_input {element} {
    if {[string match {scan_lockup_*} [$element getName]]} {
        return [$element findITerm D]
    }
    set mux [[ord::get_db_block] findInst "[$element getName]_scan_mux"]
    if {$mux ne "NULL"} {
        return [$mux findITerm B1]
    }
    return [$element findITerm SI]
}

proc share {items count index} {
    set total [llength $items]
    return [lrange $items [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain, and every other flop with its reason, as the stitch found them
set off_chain {}
set flops_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master] || [regexp {^DFFASRHQN} $master]} {
        if {[$block findInst "[$inst getName]_scan_mux"] eq "NULL" && ![string match SDF* $master]} {
            lappend off_chain [list [$inst getName] "set or reset flop without a scan multiplexer"]
            continue
        }
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
            utl::error FLW 961 "scan flop [$inst getName] has no clock"
        }
        dict lappend flops_of $domain $inst
        set ::chain_flop($inst) 1
    } elseif {[regexp {^DFF} $master]} {
        lappend off_chain [list [$inst getName] "$master has no scan twin"]
    }
}

# the chains as stitched at placement, with the cells on their hops
proc old_successors {net} {
    set next {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend next [list "" $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
            lappend next [list $inst [[$inst findITerm QN] getNet]]
        } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "B1"} {
            set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
            lappend next [list $flop [[$flop findITerm QN] getNet]]
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend next [list $inst [[$inst findITerm Q] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            dict set ::hop_cells $inst 1
            lappend next {*}[old_successors [[$inst findITerm Y] getNet]]
        }
    }
    return $next
}

set ::hop_cells {}
set old_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
        set next [old_successors $net]
        if {[llength $next] != 1 || [llength $elements] > 100000} {
            utl::error FLW 962 "chain $chain as stitched breaks or loops after [llength $elements] elements ([llength $next] successors of [$net getName])"
        }
        lassign [lindex $next 0] inst net
        if {$inst eq ""} {
            break
        }
        lappend elements $inst
    }
    lappend old_chains $elements
}

# Leaves are the nets on the flops' clock pins, and neighbouring leaves hang on one parent net.
proc leaf_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set input [clock_input [$driver getInst]]
    return [expr {$input eq "" ? "" : [$input getNet]}]
}

proc hop_relation {launch capture} {
    set launch_net [[$launch findITerm CLK] getNet]
    set capture_net [[$capture findITerm CLK] getNet]
    if {[clock_domain $launch_net] ne [clock_domain $capture_net]} {
        return other_domain
    }
    if {$launch_net eq $capture_net} {
        return same_leaf
    }
    set parent [leaf_parent $launch_net]
    if {$parent ne "" && $parent eq [leaf_parent $capture_net]} {
        return neighbouring
    }
    return other_leaves
}

proc hop_summary {chains} {
    set counts {same_leaf 0 neighbouring 0 other_leaves 0 other_domain 0}
    set length 0.0
    foreach elements $chains {
        foreach launch [lrange $elements 0 end-1] capture [lrange $elements 1 end] {
            dict incr counts [hop_relation $launch $capture]
            lassign [location $launch] x0 y0
            lassign [location $capture] x1 y1
            set length [expr {$length + [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
        }
    }
    return [format "%d on one leaf, %d on neighbouring leaves, %d on other leaves, %d across domains, %.0f um long" \
        {*}[dict values $counts] $length]
}
utl::info FLW 963 "scan hops as stitched at placement: [hop_summary $old_chains]"

# clock arrival at each flop from the root's rising edge, as the tree is built
estimate_parasitics -placement
proc clock_arrival {flop} {
    set pin [get_pins [$flop getName]/CLK]
    if {[clock_inverted [[$flop findITerm CLK] getNet]]} {
        return [get_property $pin arrival_max_fall]
    }
    return [get_property $pin arrival_max_rise]
}

# flops and clock children of every tree net, with the count, arrival sum and centre of its subtree
proc tree_collect {net} {
    set sinks {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[info exists ::chain_flop($inst)] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $inst
            continue
        }
        set output [clock_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL" && $iterm eq [clock_input $inst]} {
            lappend children [$output getNet]
        }
    }
    set count [llength $sinks]
    set arrival 0.0
    set x 0.0
    set y 0.0
    foreach flop $sinks {
        set arrival [expr {$arrival + [clock_arrival $flop]}]
        lassign [location $flop] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
    }
    set ::leaf_totals($net) [list $count $arrival $x $y]
    set kept {}
    foreach child $children {
        lassign [tree_collect $child] child_count child_arrival child_x child_y
        if {$child_count} {
            lappend kept $child
            incr count $child_count
            set arrival [expr {$arrival + $child_arrival}]
            set x [expr {$x + $child_x}]
            set y [expr {$y + $child_y}]
        }
    }
    set ::tree_sinks($net) $sinks
    set ::tree_children($net) $kept
    set ::tree_totals($net) [list $count $arrival $x $y]
    return $::tree_totals($net)
}

# Each step takes the nearest item among those whose key is within the tolerance of the largest
# key left, so the chain runs from late clocks to early ones and stays short where keys tie.
proc next_item {items tolerance point} {
    set top [tcl::mathfunc::max {*}[lmap item $items {lindex $item 0}]]
    lassign $point x y
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
        lassign $item key item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$key >= $top - $tolerance && $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Within a leaf the placed wires give every pin the same estimated arrival, so the distance from
# the leaf's driver stands in for it. Keys within these tolerances count as tied.
set ::leaf_tolerance [ord::microns_to_dbu 3.0]
set ::unit_tolerance 2.0

proc leaf_order {net point} {
    lassign [lrange [[$net getFirstOutput] getAvgXY] 1 2] driver_x driver_y
    set items {}
    foreach flop $::tree_sinks($net) {
        lassign [location $flop] x y
        lappend items [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $flop]
    }
    # A flop with a scan multiplexer opens the leaf where there is one, because the multiplexer
    # delays the hop from the leaf before, whose clock paths part above this leaf.
    set muxed {}
    foreach item $items {
        if {[[ord::get_db_block] findInst "[[lindex $item 3] getName]_scan_mux"] ne "NULL"} {
            lappend muxed $item
        }
    }
    set order {}
    if {[llength $muxed]} {
        set first [lindex $muxed [next_item $muxed $::leaf_tolerance $point]]
        lassign $first key x y flop
        lappend order $flop
        set point [list $x $y]
        set items [lsearch -all -inline -exact -not $items $first]
    }
    while {[llength $items]} {
        set index [next_item $items $::leaf_tolerance $point]
        lassign [lindex $items $index] key x y flop
        lappend order $flop
        set point [list $x $y]
        set items [lreplace $items $index $index]
    }
    return [list $order $point]
}

# subtrees in turn, each finished before the next, the net's own flops counting as one of them
proc tree_order {net point} {
    set units {}
    if {[llength $::tree_sinks($net)]} {
        lassign $::leaf_totals($net) count sum x y
        lappend units [list [expr {$sum / $count}] [expr {$x / $count}] [expr {$y / $count}] leaf $net]
    }
    foreach child $::tree_children($net) {
        lassign $::tree_totals($child) count sum x y
        lappend units [list [expr {$sum / $count}] [expr {$x / $count}] [expr {$y / $count}] tree $child]
    }
    set order {}
    while {[llength $units]} {
        set index [next_item $units $::unit_tolerance $point]
        lassign [lindex $units $index] key x y kind unit
        if {$kind eq "leaf"} {
            lassign [leaf_order $unit $point] flops point
        } else {
            lassign [tree_order $unit $point] flops point
        }
        lappend order {*}$flops
        set units [lreplace $units $index $index]
    }
    return [list $order $point]
}

# chain order of each domain, falling-edge flops apart
dict for {domain flops} $flops_of {
    set root $::scan_root_of($domain)
    lassign [tree_collect $root] count
    if {$count != [llength $flops]} {
        utl::error FLW 964 "the $domain tree reaches $count of its [llength $flops] scan flops"
    }
    set start [lrange [[$root getFirstOutput] getAvgXY] 1 2]
    foreach flop [lindex [tree_order $root $start] 0] {
        lappend ordered($domain,[flop_edge $flop]) $flop
    }
}

# The chains take the domains in the stitch's order, so each keeps its share of every domain and
# its lockup latches.
set lanes {}
set core {}
foreach domain {tx rx0 rx1 rx2 rx3 core} {
    foreach edge {L H} {
        if {[info exists ordered($domain,$edge)]} {
            lappend [expr {$domain eq "core" ? "core" : "lanes"}] {*}$ordered($domain,$edge)
            unset ordered($domain,$edge)
        }
    }
}
if {[array size ordered]} {
    utl::error FLW 965 "scan flops in unplanned clock domains: [array names ordered]"
}

# start of each chain behind its port buffer, and the pin that takes its end
proc chain_start {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [string match port_buffer_* [[[lindex $loads 0] getInst] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc chain_end {chain} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match port_buffer_* [[$driver getInst] getName]]} {
        return [[$driver getInst] findITerm A]
    }
    return $port
}

set report [open $::env(REPORTS_DIR)/scan_chains_final.rpt w]
set new_chains {}
set total 0
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [concat [share $lanes $chain_count $chain] [share $core $chain_count $chain]]
    set length [llength $members]
    incr total $length

    # no chain ends on a synchronizer's first stage
    if {[string match {*stage1*} [[lindex $members end] getName]]} {
        set last [lindex $members end]
        for {set index [expr {$length - 2}]} {$index >= 0} {incr index -1} {
            set flop [lindex $members $index]
            if {![string match {*stage1*} [$flop getName]] && [flop_edge $flop] eq [flop_edge $last]
                    && [clock_domain [[$flop findITerm CLK] getNet]] eq [clock_domain [[$last findITerm CLK] getNet]]} {
                break
            }
        }
        if {$index < 0} {
            utl::error FLW 966 "chain $chain can only end on a synchronizer's first stage"
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
    # nor does one change domain right after one, because the lockup latch would be a second
    # load of the first stage besides the synchronizer's own second stage
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set here [lindex $members $index]
        set domain [clock_domain [[$here findITerm CLK] getNet]]
        if {![string match {*stage1*} [$here getName]]
                || [clock_domain [[[lindex $members [expr {$index + 1}]] findITerm CLK] getNet]] eq $domain} {
            continue
        }
        for {set before [expr {$index - 1}]} {$before >= 0} {incr before -1} {
            set flop [lindex $members $before]
            if {![string match {*stage1*} [$flop getName]] && [flop_edge $flop] eq [flop_edge $here]
                    && [clock_domain [[$flop findITerm CLK] getNet]] eq $domain} {
                break
            }
        }
        if {$before < 0} {
            utl::error FLW 973 "chain $chain can only leave its domain after a synchronizer's first stage, [$here getName]"
        }
        set members [linsert [lreplace $members $before $before] $index [lindex $members $before]]
    }
    if {[flop_edge [lindex $members 0]] eq "L"} {
        utl::error FLW 967 "chain $chain starts on a falling-edge flop, [[lindex $members 0] getName]"
    }

    set latches [lsearch -all -inline -glob [lmap inst [lindex $old_chains $chain] {$inst getName}] scan_lockup_*]
    set source [chain_start $chain]
    set previous_domain ""
    set previous_edge ""
    set half_cycle 1
    set elements {}
    set sequence {}
    foreach flop $members {
        set domain [clock_domain [[$flop findITerm CLK] getNet]]
        set edge [flop_edge $flop]
        if {$domain eq $previous_domain && $previous_edge eq "H" && $edge eq "L"} {
            utl::error FLW 968 "chain $chain: falling-edge flop [$flop getName] follows a rising-edge one"
        }

        # The chain's lockup latch for this change of domain moves beside the flop that it now
        # follows and takes that flop's leaf, so the hop into it stays on one leaf.
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latches [lassign $latches name]
            set latch [$block findInst $name]
            set latch_master [expr {$edge eq "H" ? "DLL*" : "DHL*"}]
            if {$latch eq "NULL" || ![string match $latch_master [[$latch getMaster] getName]]
                    || [clock_domain [[$latch findITerm CLK] getNet]] ne $previous_domain} {
                utl::error FLW 969 "chain $chain has no $latch_master lockup latch of $previous_domain left before [$flop getName]"
            }
            [$latch findITerm D] disconnect
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] disconnect
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            $latch setLocation {*}[$previous_flop getLocation]
            $latch setPlacementStatus PLACED
            set source [output_net $latch Q]
            lappend elements [list [$latch getName] $previous_domain latch]
            lappend sequence $latch
            incr moved
        }

        set input [scan_input $flop]
        $input disconnect
        $input connect $source
        set source [output_net $flop QN]
        set parity [expr {$edge eq "H" ? 0 : 1}]
        set half_cycle [expr {$half_cycle + 1 + (($half_cycle + 1) % 2 != $parity)}]
        lappend elements [list [$flop getName] $domain $edge]
        lappend sequence $flop
        set previous_domain $domain
        set previous_edge $edge
        set previous_flop $flop
    }
    if {[llength $latches]} {
        utl::error FLW 969 "chain $chain leaves lockup latches unused: $latches"
    }

    # The scan output's port buffer, or the port itself, takes the last flop's QN. The port buffer
    # is kept from repairs and must be released for the move.
    set end [chain_end $chain]
    if {[string match *ITerm* $end]} {
        set port_buffer [$end getInst]
        $port_buffer setDoNotTouch 0
        $end disconnect
        $end connect $source
        $port_buffer setDoNotTouch 1
    } else {
        $end disconnect
        $end connect $source
    }
    lappend new_chains $sequence

    set latency [expr {($half_cycle + 1) / 2}]
    puts $report "chain $chain flops $length latency $latency inverted [expr {$length % 2}] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach element $elements {
        puts $report "  [join $element { }]"
    }
    utl::info FLW 970 "scan chain $chain: $length flops, latency $latency cycles, from [lindex $elements 0 1] to [lindex $elements end 1]"
}
puts $report "off chain [llength $off_chain]"
foreach entry $off_chain {
    puts $report "  [join $entry { : }]"
}
close $report

# Buffers that repair put on the old hops now drive nothing and go, along with their nets.
set removed 0
set progress 1
while {$progress} {
    set progress 0
    dict for {inst flag} $::hop_cells {
        set output [[$inst findITerm Y] getNet]
        if {[string match port_buffer_* [$inst getName]]} {
            continue
        }
        if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
            continue
        }
        dict unset ::hop_cells $inst
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set progress 1
    }
}
utl::info FLW 971 "scan: $total flops restitched in $chain_count chains along the clock trees, $moved lockup latches moved, $removed hop buffers removed"
utl::info FLW 972 "scan hops along the clock trees: [hop_summary $new_chains]"
