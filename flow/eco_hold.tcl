source [file join [file dirname [info script]] eco_read.tcl]

foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Every endpoint with less than 5 ps of hold slack is padded, because the block timed inside the
# top differs from its own sign-off timing by a few ps.
set hold_margin 5.0
# A pad must leave 10 ps of setup slack at SS in both modes, for the wire that the reroute adds.
set setup_margin 10.0
set setup_corner SS

# needs and setup room of each endpoint, from the timing of every mode and corner
set sessions [read_sessions $::env(ECO_BEFORE) $::env(ECO_MODES) $::env(ECO_CORNERS)]
set needs {}
set rooms {}
set early {}
set late {}
dict for {key session} $sessions {
    set corner [dict get $session corner]
    dict for {pin slack} [dict get $session hold] {
        if {$slack < $hold_margin} {
            set need [expr {$hold_margin - $slack}]
            if {![dict exists $needs $pin $corner] || $need > [dict get $needs $pin $corner]} {
                dict set needs $pin $corner $need
            }
        }
    }
    if {$corner eq $setup_corner} {
        set slacks [dict get $session setup]
        dict for {pin values} [dict get $session latch] {
            dict set slacks $pin [lindex $values 0]
        }
        dict for {pin slack} $slacks {
            if {![dict exists $rooms $pin] || $slack < [dict get $rooms $pin]} {
                dict set rooms $pin $slack
            }
        }
    }
    foreach master $::env(DELAY_CELLS) {
        if {![dict exists $session stage $master]} {
            error "[dict get $session file] has no stage delay of $master"
        }
        lassign [dict get $session stage $master] hold_delay setup_delay
        if {![dict exists $early $master $corner] || $hold_delay < [dict get $early $master $corner]} {
            dict set early $master $corner $hold_delay
        }
        if {![dict exists $late $master $corner] || $setup_delay > [dict get $late $master $corner]} {
            dict set late $master $corner $setup_delay
        }
    }
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# The chain of one delay cell with the least area that covers the need at every corner, among
# those that leave the setup margin. Ties go to the chain with the least setup delay.
set plans {}
set refused {}
foreach pin [lsort [dict keys $needs]] {
    set options {}
    foreach master $::env(DELAY_CELLS) {
        set count 1
        dict for {corner need} [dict get $needs $pin] {
            set count [expr {max($count, int(ceil($need / [dict get $early $master $corner])))}]
        }
        lappend options [list [expr {$count * [master_area $master]}] \
            [expr {$count * [dict get $late $master $setup_corner]}] $master $count]
    }
    set room [expr {[dict exists $rooms $pin] ? [dict get $rooms $pin] - $setup_margin : inf}]
    set chosen ""
    foreach option [lsort -real -index 0 [lsort -real -index 1 $options]] {
        if {[lindex $option 1] <= $room} {
            set chosen $option
            break
        }
    }
    if {$chosen eq ""} {
        dict set refused $pin [format "setup room %.1f ps, shortest chain %.1f ps" $room \
            [tcl::mathfunc::min {*}[lmap option $options {lindex $option 1}]]]
    } else {
        dict set plans $pin $chosen
    }
}
utl::info FLW 940 "hold ECO: [dict size $needs] endpoints under $hold_margin ps, [dict size $plans] padded, [dict size $refused] refused"

# delay chains ahead of the endpoints
set added {}
set touched {}
if {[dict size $plans]} {
    remove_fillers
    global_route -start_incremental
}
dict for {pin plan} $plans {
    lassign $plan area delay master count
    set port [$block findBTerm $pin]
    if {$port ne "NULL"} {
        set load [get_ports $pin]
        set box [$port getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    } else {
        set load [get_pins $pin]
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    }
    lappend touched [sta::sta_to_db_net [get_nets -of_objects $load]]
    set cells {}
    for {set stage 0} {$stage < $count} {incr stage} {
        set cell [sta::sta_to_db_inst [insert_buffer -load_pins $load -buffer_cell $master \
            -buffer_name eco_hold_ -net_name eco_hold_net_ \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
        lappend cells [$cell getName]
        lappend touched [[$cell findITerm Y] getNet]
        dict set added $cell 1
    }
    dict set plans $pin [list $area $delay $master $count $cells]
}

# legalize the new cells alone
if {[dict size $added]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# reroute the touched nets
# insert_buffer drops the wires of the net it splits, so only wires still present are destroyed.
if {[dict size $added]} {
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # A detailed route can stop on nets that the ECO did not touch (DRT-1231). The wires of every
    # net that its message names are destroyed too, and the route is run again.
    set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
    for {set attempt 1} {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {incr attempt} {
        set stuck {}
        foreach word [regexp -all -inline {[^\s,:;()]+} $message] {
            set net [$block findNet $word]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                lappend stuck $net
            }
        }
        if {![string match *DRT-1231* $message] || ![llength $stuck] || $attempt >= 3} {
            error $message
        }
        utl::warn FLW 941 "detailed route stopped on [llength $stuck] nets, whose wires are routed again"
        foreach net $stuck {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[file size $drc_report]} {
        error "detailed route left violations, see $drc_report"
    }

    # fill and supplies
    filler_placement $::env(FILL_CELLS)
}
global_connect

# list of the fixes
set listing [open $::env(ECO_FIXES) w]
puts $listing "margin $hold_margin $setup_margin"
dict for {pin plan} $plans {
    lassign $plan area delay master count cells
    puts $listing [format "fix %s %s %d %.3f %.1f %s" $pin $master $count $area $delay [join $cells ,]]
}
dict for {pin reason} $refused {
    puts $listing "refused $pin $reason"
}
puts $listing "end [dict size $plans] [dict size $refused]"
close $listing

# views
write_db $::env(RESULTS_DIR)/7_eco.odb

# The M5 blockages over the macro pins only steer the router. They are left out of the DEF, as in
# the flow's final stage.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/7_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/7_eco.v

# parasitics of the new layout, extracted as the flow's final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
