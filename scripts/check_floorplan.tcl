set failures 0
proc judge {ok what} {
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

# An item that misses with a row of its own in the pending list is printed as pending and does
# not fail the check. A row whose item passes fails it, so that the row is taken out.
set pending {}
if {[info exists ::env(PENDING_FILE)] && [file readable $::env(PENDING_FILE)]} {
    set pending_file [open $::env(PENDING_FILE)]
    foreach line [split [read $pending_file] \n] {
        if {[regexp {^own:floorplan_check:(\S+)\s+(.*)$} $line -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $pending_file
}
proc judge_item {item ok what} {
    if {![dict exists $::pending $item]} {
        judge $ok $what
    } elseif {$ok} {
        judge 0 "$what, but the pending list still names $item"
    } else {
        puts "PENDING  $what ([dict get $::pending $item])"
    }
}

# flow settings
set settings {}
foreach config_file $::env(FLOW_CONFIG) {
    set config [open $config_file]
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        judge 0 "setting $name is missing"
        return 0
    }
    return [dict get $::settings $name]
}
judge [expr {[setting DIE_AREA] eq "0 0 293.76 73.44"}] "die setting [setting DIE_AREA] (0 0 293.76 73.44, the kept outline)"
judge [expr {[setting CORE_AREA] eq "1.62 1.08 292.14 72.36"}] "core setting [setting CORE_AREA] (1.62 1.08 292.14 72.36)"
judge [expr {[setting MIN_ROUTING_LAYER] in {M1 M2} && [setting MAX_ROUTING_LAYER] eq "M7"}] \
    "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (within M1 to M7, up to M7)"
set channel [setting BUFFER_CHANNEL]
judge [expr {$channel >= 8 && $channel <= 12}] "buffer channel setting $channel um (about 10)"
set halo [setting MACRO_HALO]
judge [expr {$halo > 0}] "macro halo setting $halo um"

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc flop_counts {block} {
    set counts {plain 0 scan 0 other 0 bad_enable 0 unconnected_input 0}
    set enable [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFF[HL]QNx} $master]} {
            dict incr counts plain
        } elseif {[regexp {^SDF[HL]x} $master]} {
            dict incr counts scan
            if {[[$inst findITerm SE] getNet] ne $enable} {
                dict incr counts bad_enable
            }
            if {[[$inst findITerm SI] getNet] eq "NULL"} {
                dict incr counts unconnected_input
            }
        } elseif {[regexp {^DFFASR} $master]} {
            set mux [$block findInst "[$inst getName]_scan_mux"]
            if {$mux eq "NULL"} {
                dict incr counts plain
                continue
            }
            dict incr counts scan
            if {[[$mux findITerm B2] getNet] ne $enable} {
                dict incr counts bad_enable
            }
            if {[[$mux findITerm B1] getNet] eq "NULL"} {
                dict incr counts unconnected_input
            }
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            dict incr counts other
        }
    }
    return $counts
}

# chain trace and the report's off-chain list
source [file join [file dirname [info script]] scan_trace.tcl]

# floorplan: utilization of the scan netlist and the macros, outline, halos
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
judge_item utilization [expr {abs($utilization - 54.0) <= 1.0}] [format "utilization at the floorplan %.2f%% (54 within 1)" $utilization]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect - 4.0) <= 0.02}] [format "outline %.2f x %.2f um, aspect %.3f (4, long edges north and south)" \
    [microns [$die dx]] [microns [$die dy]] $aspect]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo_dbu [expr {[ord::microns_to_dbu $halo] - 1}]
set crossed 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$row_box xMax]
                && [$row_box yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$row_box yMax]} {
            incr crossed
        }
    }
}
judge [expr {[llength $macros] == 10 && $crossed == 0}] "[llength $macros] macros, each with a halo of $halo um free of rows ($crossed rows inside)"

set counts [flop_counts $block]
judge [expr {[dict get $counts scan] > 0 && [dict get $counts plain] == 0}] \
    "scan swap: [dict get $counts scan] scan flops, [dict get $counts plain] plain flops with a twin left, [dict get $counts other] without a twin"
judge [expr {[dict get $counts bad_enable] == 0 && [dict get $counts unconnected_input] == 0}] \
    "scan flops with SE on scan_en and SI tied, chains not stitched yet ([dict get $counts bad_enable] and [dict get $counts unconnected_input] amiss)"
set floorplan_scan [dict get $counts scan]

# placed design
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# pins: lanes south in lane order with transmit beside receive, crossbar north, the rest west
proc edge_of {bterm} {
    upvar 1 die die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
proc centre_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set wrong_side {}
set lane_spans {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge [edge_of $bterm]
    if {[regexp {^(rx|tx)_(data|valid)(\d)} $name -> direction kind lane]} {
        set expected south
        dict lappend lane_spans $lane [centre_x $bterm]
        dict lappend lane_spans $lane.$direction [centre_x $bterm]
    } elseif {[string match xbar_* $name]} {
        set expected north
    } else {
        set expected west
    }
    if {$edge ne $expected} {
        lappend wrong_side "$name ($edge)"
    }
}
judge [expr {[llength $wrong_side] == 0}] "pin sides: lanes south, crossbar north, clocks, resets and test west ([llength $wrong_side] amiss: [lrange $wrong_side 0 4])"
set ordered 1
set previous -1
foreach lane {0 1 2 3} {
    set xs [dict get $lane_spans $lane]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    if {$west <= $previous} {
        set ordered 0
    }
    set previous $east
    if {[tcl::mathfunc::max {*}[dict get $lane_spans $lane.rx]] > [tcl::mathfunc::min {*}[dict get $lane_spans $lane.tx]]} {
        set ordered 0
    }
}
judge $ordered "lane pins in lane order from the west, each lane's transmit pins beside its receive pins"

# macros: buffer pairs flush north and mirrored to face their channel, tables in the north-east
set banks {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { dict lappend banks [join [lrange [split [$inst getName] ./] 0 end-1] .] $inst }
        fakeram7_64x28 { lappend tables $inst }
    }
}
set flush_tolerance [ord::microns_to_dbu 0.1]
set pairs_ok [expr {[dict size $banks] == 4}]
set row_west [$core xMax]
set row_east [$core xMin]
dict for {bank pair} $banks {
    if {[llength $pair] != 2} {
        set pairs_ok 0
        continue
    }
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    lassign $pair west east
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || abs($gap - $channel) > 1.0} {
        set pairs_ok 0
    }
    foreach inst $pair {
        if {[$core yMax] - [[$inst getBBox] yMax] > $flush_tolerance} {
            set pairs_ok 0
        }
        set row_west [expr {min($row_west, [[$inst getBBox] xMin])}]
        set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
    }
}
set offset [microns [expr {($row_west + $row_east) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
judge [expr {$pairs_ok && abs($offset) < 5.0}] [format "buffer macros: four pairs (MY, R0) flush north around a %s um channel, row centred within %.2f um" $channel $offset]
set tables_ok [expr {[llength $tables] == 2}]
foreach inst $tables {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$box xMin] < ([$core xMin] + 3 * [$core xMax]) / 4 || [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set tables_ok 0
    }
}
judge $tables_ok "table macros in the north-east quarter, pins facing west"

# scan flops after placement, and the chains through them
set counts [flop_counts $block]
judge [expr {[dict get $counts scan] == $floorplan_scan && [dict get $counts plain] == 0}] \
    "placed scan flops [dict get $counts scan] ([dict get $counts plain] plain flops with a twin or a reset and no multiplexer)"
set on_chain {}
set lengths {}
set chain 0
foreach entry [trace_chains $block] {
    lassign $entry members status
    set flops 0
    foreach inst $members {
        if {![string match scan_lockup_* [$inst getName]]} {
            dict set on_chain [$inst getName] $chain
            incr flops
        }
    }
    lappend lengths $flops
    judge [expr {$status eq "ok"}] "chain $chain from scan_in to scan_out: $flops flops, $status"
    if {$status eq "ok" && [string match {*stage1*} [[lindex $members end] getName]]} {
        judge 0 "chain $chain ends on a synchronizer's first stage"
    }
    incr chain
}
judge [expr {$chain == 8}] "$chain scan chains (8)"
judge [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] \
    "chain lengths balanced within 2 flops ([lsort -integer -unique $lengths])"
set listed [listed_off_chain $::env(SCAN_REPORT)]
set unlisted {}
set all_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    incr all_flops
    if {![dict exists $on_chain [$inst getName]] && ![dict exists $listed [$inst getName]]} {
        lappend unlisted [$inst getName]
    }
}
judge [expr {[llength $unlisted] == 0}] [format "every flop on a chain or listed with its reason: %d flops, %d on chains, %d listed off, %d unlisted %s" \
    $all_flops [dict size $on_chain] [dict size $listed] [llength $unlisted] [lrange $unlisted 0 4]]

# nothing above M7
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above [$net getName]
            }
        }
    }
}
set supply_pins {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
}
judge [expr {[llength $above] == 0}] "no pin or wire above M7 ([llength [lsort -unique $above]] found)"
judge [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M7"}] "supply pins on M7 only ([lsort -unique $supply_pins])"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
