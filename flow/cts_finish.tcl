set block [ord::get_db_block]

# domain of a clock net, traced back through the tree and clock gates to its test clock mux
proc tree_domain {net} {
    if {[info exists ::tree_domain_of($net)]} {
        return $::tree_domain_of($net)
    }
    set domain ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {ICG*} $master]} {
            set domain [tree_domain [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set domain [tree_domain [[$inst findITerm A] getNet]]
        } else {
            regexp {^u_(\w+)_clock_mux\.} [$inst getName] -> domain
        }
    }
    set ::tree_domain_of($net) $domain
    return $domain
}

# whether a clock gate stands between a clock net and its mux
proc behind_gate {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {ICG*} $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc clock_mux {domain} {
    return [[ord::get_db_block] findInst u_${domain}_clock_mux.u_mux]
}

# leaves of each tree: nets from a tree buffer to register clock pins
set leaves {}
set open_leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set place [lrange [$driver getAvgXY] 1 2]
    dict set leaves [tree_domain $net] $net $place
    if {![behind_gate $net]} {
        dict set open_leaves [tree_domain $net] $net $place
    }
}

# Each root buffer is moved beside its mux. The mux cell is a weak driver, and a root placed at
# its tree's centre left it 60 um of wire and 68 ps of slew.
foreach domain [dict keys $leaves] {
    set mux [clock_mux $domain]
    set loads {}
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match {BUF*} [[[lindex $loads 0] getMaster] getName]]} {
        lassign [$mux getLocation] x y
        [lindex $loads 0] setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
    }
}

# the net that feeds a tree buffer's input net, or the net itself below a mux or clock gate
proc upper_net {net} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match {BUF*} [[$driver getMaster] getName]]} {
        return [[$driver findITerm A] getNet]
    }
    return $net
}

# mean arrival at the rising-edge scan flops on a tree's leaves
proc mean_arrival {domain leaves} {
    set sum 0.0
    set count 0
    foreach net [dict keys [dict get $leaves $domain]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
                set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
                incr count
            }
        }
    }
    return [expr {$sum / $count}]
}

# Macro and lockup latch clock pins go on the nearest leaf of their own tree that no clock gate
# feeds. A macro's pins carry 25 fF each, so each macro takes a buffer of its own, the
# strongest of the tree, placed in the channel beside the pins.
set macro_leaves {}
set macro_feeds {}
foreach hung $::hung_clock_pins {
    lassign $hung iterm domain
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set nearest ""
    set best inf
    dict for {net place} [dict get $open_leaves $domain] {
        lassign $place leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        if {![dict exists $macro_leaves $inst]} {
            set number [dict size $macro_leaves]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "clkbuf_macro_$number"]
            [$buffer findITerm Y] connect [odb::dbNet_create $block "clknet_macro_$number"]
            set outline [$inst getBBox]
            set step [ord::microns_to_dbu 1.5]
            set place_x [expr {$x - [$outline xMin] < [$outline xMax] - $x ? [$outline xMin] - 2 * $step : [$outline xMax] + $step}]
            $buffer setLocation [expr {int($place_x)}] [expr {int(min($y, [[$block getCoreArea] yMax] - $step))}]
            $buffer setPlacementStatus PLACED
            dict set macro_leaves $inst [[$buffer findITerm Y] getNet]
            set leaf_input [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
            dict set macro_feeds $buffer [list $domain $leaf_input [upper_net $leaf_input]]
        }
        set nearest [dict get $macro_leaves $inst]
    }
    $iterm connect $nearest
}

# A macro buffer is slower than a leaf buffer, so fed from a leaf's own input it made the
# macros the last sinks of the core tree. Each is fed from that net only where its macro then
# arrives no later than the mean of the tree's registers, and otherwise from the net a level
# above. An earlier macro clock costs no hold, because read data leaves a macro about 218 ps
# after its clock and its inputs are launched on the falling edge.
proc macro_arrival {buffer} {
    set latest 0.0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

estimate_parasitics -placement
set means {}
set raised 0
dict for {buffer feed} $macro_feeds {
    lassign $feed domain leaf_input upper
    if {![dict exists $means $domain]} {
        dict set means $domain [mean_arrival $domain $leaves]
    }
    set input [$buffer findITerm A]
    $input connect $leaf_input
    estimate_parasitics -placement
    if {[macro_arrival $buffer] > [dict get $means $domain] && $upper ne $leaf_input} {
        $input disconnect
        $input connect $upper
        incr raised
    }
}
estimate_parasitics -placement
utl::info FLW 922 "clock tree: [llength $::hung_clock_pins] macro and lockup latch clock pins hung on register leaves, [dict size $macro_leaves] macro buffers, $raised of them fed a level above the leaves"

# Each trunk, from a test clock mux through single buffers to the first branch, is routed at
# twice the spacing, on M6 and M7 like every clock net above the leaves. The kit's width tables
# and cut sizes leave a double width to be written back as a taper, so the rule keeps the
# layers' own width.
create_ndr -name clock_trunk -spacing *2
set trunks {}
foreach domain [dict keys $leaves] {
    set net [[[clock_mux $domain] findITerm Y] getNet]
    while {1} {
        lappend trunks [$net getName]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match {BUF*} [[[lindex $loads 0] getMaster] getName]]} {
            break
        }
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
}
foreach name $trunks {
    assign_ndr -ndr clock_trunk -net $name
}
utl::info FLW 923 "clock tree: [llength $trunks] trunk nets at double spacing"

# In shift mode test_clk drives every tree. A line of buffers ahead of each lane and transmit
# mux's test input delays that tree until its registers arrive with the core tree's on average.
# The functional clocks do not pass through it. A probe clock on test_clk, with test_mode high,
# times each tree the way shift mode does, muxes and port buffer included, at the slow corner.
# The line stops at the last buffer that leaves the tree no later than the core tree, because
# routing made the core tree about 10 ps faster than estimated here and the lane trees less.
create_clock -name delay_line_probe -period 5000 [get_ports test_clk]
set_propagated_clock [get_clocks delay_line_probe]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement

set core_latency [mean_arrival core $leaves]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach domain {tx rx0 rx1 rx2 rx3} {
    set mux [clock_mux $domain]
    set test_input [$mux findITerm B1]
    set latency [mean_arrival $domain $leaves]
    set short [expr {$core_latency - $latency}]
    set count 0
    set line {}
    while {$count < 40} {
        set feed [$test_input getNet]
        set buffer [odb::dbInst_create $block $buffer_master "test_clock_delay_${domain}_$count"]
        set net [odb::dbNet_create $block "test_clock_${domain}_$count"]
        $test_input disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $test_input connect $net
        $buffer setLocation {*}[$mux getLocation]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set now [mean_arrival $domain $leaves]
        if {$now > $core_latency} {
            $test_input disconnect
            $test_input connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            break
        }
        lappend line [$buffer getName] [$net getName]
        set latency $now
        incr count
    }
    foreach {cell net} $line {
        set_dont_touch [get_cells $cell]
        set_dont_touch [get_nets $net]
    }
    estimate_parasitics -placement
    utl::info FLW 924 [format "clock tree: %s tree %.1f ps short of the core tree in shift mode, %d delay buffers leave %.1f ps" \
        $domain $short $count [expr {$core_latency - $latency}]]
}
set_case_analysis 0 [get_ports test_mode]
delete_clock [get_clocks delay_line_probe]
global_connect

# scan chains along the built trees
source $::env(FLOW_DIR)/scan_restitch.tcl

# Port budgets follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)
source $::env(FLOW_DIR)/cts_modes.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
