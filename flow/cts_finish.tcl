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

proc clock_mux {domain} {
    return [[ord::get_db_block] findInst u_${domain}_clock_mux.u_mux]
}

# leaves of each tree: nets from a tree buffer to register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    dict set leaves [tree_domain $net] $net [lrange [$driver getAvgXY] 1 2]
}

# Macro and lockup latch clock pins go on the nearest leaf of their own tree. A macro's pins
# carry 25 fF each, so each macro takes a buffer of its own, the strongest of the tree, fed from
# the leaf's own input and placed in the channel beside the pins.
set macro_leaves {}
foreach hung $::hung_clock_pins {
    lassign $hung iterm domain
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set nearest ""
    set best inf
    dict for {net place} [dict get $leaves $domain] {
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
            set leaf_buffer [[$nearest getFirstOutput] getInst]
            set number [dict size $macro_leaves]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "clkbuf_macro_$number"]
            [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
            [$buffer findITerm Y] connect [odb::dbNet_create $block "clknet_macro_$number"]
            set outline [$inst getBBox]
            set step [ord::microns_to_dbu 1.5]
            set place_x [expr {$x - [$outline xMin] < [$outline xMax] - $x ? [$outline xMin] - 2 * $step : [$outline xMax] + $step}]
            $buffer setLocation [expr {int($place_x)}] [expr {int(min($y, [[$block getCoreArea] yMax] - $step))}]
            $buffer setPlacementStatus PLACED
            dict set macro_leaves $inst [[$buffer findITerm Y] getNet]
        }
        set nearest [dict get $macro_leaves $inst]
    }
    $iterm connect $nearest
}
utl::info FLW 922 "clock tree: [llength $::hung_clock_pins] macro and lockup latch clock pins hung on register leaves, [dict size $macro_leaves] macro leaf buffers"

# Each trunk, from a test clock mux through single buffers to the first branch, is routed on
# M6 and M7 at twice the spacing. The kit's width tables and cut sizes leave a double width to be
# written back as a taper, so the rule keeps the layers' own width.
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
    set_net_routing -layers M6-M7 [get_nets $name]
}
utl::info FLW 923 "clock tree: [llength $trunks] trunk nets on M6 and M7 at double spacing"

# Register latency of each tree below its mux, as the slow corner reads it.
estimate_parasitics -placement
proc tree_latency {domain leaves} {
    set start [get_property [get_pins -of_objects [get_cells [[clock_mux $domain] getName]] -filter "direction == output"] arrival_max_rise]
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
    return [expr {$sum / $count - $start}]
}

# In shift mode test_clk drives every tree. A line of buffers ahead of each lane and transmit
# mux's test input delays that tree by what it lacks against the core tree, so that all six
# arrive together. The functional clocks do not pass through it.
create_clock -name delay_line_probe -period 5000 [get_ports test_clk]
set core_latency [tree_latency core $leaves]
set core_input [get_pins [[clock_mux core] getName]/B1]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach domain {tx rx0 rx1 rx2 rx3} {
    set mux [clock_mux $domain]
    set need [expr {$core_latency - [tree_latency $domain $leaves]}]
    set test_input [$mux findITerm B1]
    set input_pin [get_pins [$mux getName]/B1]
    set delay [expr {[get_property $input_pin arrival_max_rise] - [get_property $core_input arrival_max_rise]}]
    set step 0.0
    set count 0
    set line {}
    while {$delay + $step / 2 < $need && $count < 40} {
        set feed [$test_input getNet]
        set buffer [odb::dbInst_create $block $buffer_master "test_clock_delay_${domain}_$count"]
        set net [odb::dbNet_create $block "test_clock_${domain}_$count"]
        $test_input disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $test_input connect $net
        $buffer setLocation {*}[$mux getLocation]
        $buffer setPlacementStatus PLACED
        lappend line [$buffer getName] [$net getName]
        incr count
        estimate_parasitics -placement
        set now [expr {[get_property $input_pin arrival_max_rise] - [get_property $core_input arrival_max_rise]}]
        set step [expr {$now - $delay}]
        set delay $now
    }
    foreach {cell net} $line {
        set_dont_touch [get_cells $cell]
        set_dont_touch [get_nets $net]
    }
    utl::info FLW 924 [format "clock tree: %s tree %.1f ps short of the core tree, %d delay buffers give %.1f ps" $domain $need $count $delay]
}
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
estimate_parasitics -placement
