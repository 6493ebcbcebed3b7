source [file join [file dirname [info script]] eco_read.tcl]

set started [clock seconds]
set modes $::env(VT_MODES)
set corners $::env(VT_CORNERS)
set kinds $::env(VT_KINDS)

# A swap must leave 60 ps of setup slack at SS, the 49 ps that the functional ECO of release 1.1
# took from core_clk and the 10 ps that the hold ECO keeps for its rerouted wire. An endpoint that
# had less keeps what it had, less the drift below.
set setup_margin 60.0
set setup_corner SS
# The same 5 ps of hold as the hold ECO pads to, at every mode and corner.
set hold_margin 5.0
set tolerance 0.01
# The swap keeps 0.5 ps above each margin, because a fresh session of the check read one endpoint
# 0.04 ps below the slack that the swap's own session gave it.
set guard 0.5
# An endpoint within 1.5 ps of the setup margin, or under it, may lose 1.5 ps. The crossbar ports
# are timed from the port register whose clock arrives nearest the mean, which a swapped flop can
# change (0.68 ps later in run r21), and endpoints lost up to 1.2 ps in r22 with no swapped cell on
# their path or among its loads.
set drift 1.5

# thresholds of the swap rounds, in ps of setup slack at SS in both modes
set thresholds {400 300 240 200 170 145 125 110 100 90 82 75 70 65 60}

set before [read_sessions $::env(VT_BEFORE) $modes $corners]
set rvt_lib [file rootname [file tail $::env(RVT_LEF)]]

proc load_session {mode corner odb} {
    ord::clear
    foreach file $::env(LIBERTY_$corner) {
        read_liberty $file
    }
    read_db $odb
    if {[[ord::get_db] findLib $::rvt_lib] eq "NULL"} {
        read_lef -library $::env(RVT_LEF)
    }
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_$mode)
    set_propagated_clock [all_clocks]
    set ::session [list $mode $corner]
}

# cells by their database names, which keep the escapes of the netlist
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    [sta::sta_to_db_inst [$pin instance]] getName
}

proc cell_names {cells} {
    set names {}
    foreach cell $cells {
        dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
    return $names
}

# thresholds from the fastest up, by the suffix of the master's name
set flavours {SLVT LVT RVT}
set suffixes {SLVT SL LVT L RVT R}

proc flavour {master} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        return ""
    }
    dict get [lreverse $::suffixes] $suffix
}

# the twin one threshold up or down, or NULL
proc twin {master step} {
    set index [expr {[lsearch -exact $::flavours [flavour $master]] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return NULL
    }
    set suffix [dict get $::suffixes [lindex $::flavours $index]]
    [ord::get_db] findMaster [regsub {_(SL|L|R)$} $master _$suffix]
}

# worst setup slack of each cell's outputs, and the cells on a clock network, in the loaded mode
proc survey_mode {} {
    set registers [cell_names [all_registers -cells]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set registers [$inst getName] 1
        }
    }
    set slacks {}
    set clocked {}
    foreach pin [get_pins -hierarchical *] {
        set name [owner $pin]
        set is_output [expr {[get_property $pin direction] eq "output"}]
        if {[sta::is_clock $pin] && ($is_output || ![dict exists $registers $name])} {
            dict set clocked $name 1
        }
        if {$is_output} {
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack]} {
                set slack inf
            }
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
        }
    }
    list $slacks $clocked
}

# the rule of scripts/hold_breakdown.tcl
proc hold_cell {name master} {
    expr {[regexp {^HB[0-9]} $master] || ([regexp {^(hold|eco_hold_)[0-9]+$} $name] && [regexp {^BUF} $master])}
}

proc kind_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[hold_cell $name $master]} {
        return hold
    }
    if {[dict exists $::flops $name]} {
        return flop
    }
    if {[dict exists $::latches $name]} {
        return latch
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        return buffer
    }
    return logic
}

# swapped registers on the clock net of a register pin, whose clock pin capacitance moves its
# clock arrival
proc clock_neighbours {pin swapped} {
    set found {}
    if {[$pin is_top_level_port]} {
        return $found
    }
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
        if {![sta::is_clock $clock_pin]} {
            continue
        }
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == input"] {
            if {[dict exists $swapped [owner $load]]} {
                dict set found [owner $load] 1
            }
        }
    }
    return $found
}

# swapped cells on the worst path into a latch, which sets the time that the latch borrows
proc latch_feeders {pin swapped} {
    set found {}
    foreach data_pin [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
        if {[sta::is_clock $data_pin]} {
            continue
        }
        foreach path_end [find_timing_paths -to $data_pin -path_delay max -group_path_count 1] {
            foreach point [get_property $path_end points] {
                set name [owner [get_property $point pin]]
                if {[dict exists $swapped $name]} {
                    lappend found $name
                }
            }
        }
    }
    return $found
}

# Endpoints that end under what they may keep, with the swapped cells that can explain it: those
# on the worst path and the swapped loads of its nets, whose input capacitance sets the drivers'
# delays. Setup is held to the margin at every corner, hold to the hold margin.
proc violations {swapped} {
    lassign $::session mode corner
    set old [dict get $::before $mode,$corner]
    set found {}
    foreach {side limit} [list max $::setup_margin min $::hold_margin] {
        set path_ends [find_timing_paths -path_delay $side -slack_max [expr {$limit + $::guard}] \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach path_end $path_ends {
            set pin [get_full_name [get_property $path_end endpoint]]
            set slack [get_property $path_end slack]
            set keep [expr {$limit + $::guard}]
            if {$side eq "max"} {
                foreach group {setup latch} {
                    if {[dict exists $old $group $pin]} {
                        set had [lindex [dict get $old $group $pin] 0]
                        set keep [expr {max(min($keep, $had - $::drift), 0.0)}]
                    }
                }
            } elseif {[dict exists $old hold $pin]} {
                set keep [expr {min($keep, [dict get $old hold $pin])}]
            }
            if {$slack >= $keep - $::tolerance} {
                continue
            }
            set suspects [clock_neighbours [get_property $path_end endpoint] $swapped]
            set start [get_property $path_end startpoint]
            dict for {name -} [clock_neighbours $start $swapped] {
                dict set suspects $name 1
            }
            if {![$start is_top_level_port] && [dict exists $::latches [owner $start]]} {
                foreach name [latch_feeders $start $swapped] {
                    dict set suspects $name 1
                }
            }
            foreach point [get_property $path_end points] {
                set point_pin [get_property $point pin]
                set name [owner $point_pin]
                if {[dict exists $swapped $name]} {
                    dict set suspects $name 1
                }
                if {[$point_pin is_driver]} {
                    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $point_pin] -filter "direction == input"] {
                        if {[dict exists $swapped [owner $load]]} {
                            dict set suspects [owner $load] 1
                        }
                    }
                }
            }
            lappend found [list [expr {$side eq "max" ? "setup" : "hold"}] $pin $slack $keep [dict keys $suspects]]
        }
    }
    return $found
}

# One threshold down, as the cells of a round moved, or back to the master of 7_eco.
proc swap_back {names {to_origin 0}} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        set origin [dict get $::origin $name]
        set master [expr {$to_origin ? $origin : [[twin [[$inst getMaster] getName] -1] getName]}]
        if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
            error "$name cannot take $master back"
        }
        if {$master eq $origin} {
            dict unset ::swapped $name
        }
    }
}

# The swap is made in the functional mode, whose session at SS is loaded last and stays.
if {[lindex $modes 0] ne "func"} {
    error "VT_MODES must begin with func"
}
set surveys {}
foreach mode [lreverse $modes] {
    load_session $mode $setup_corner $::env(START_ODB)
    dict set surveys $mode [survey_mode]
}

# The trees of scan_en and test_mode carry constants in both modes, so no session times their
# slew, while sign-off judges it. Their buffers and inverters keep their threshold.
set held {}
foreach port {scan_en test_mode} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $held [$inst getName]]
                || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            dict set held [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# LVT and SLVT cells that may take a slower twin
set flops [cell_names [all_registers -edge_triggered -cells]]
set latches [cell_names [all_registers -level_sensitive -cells]]
set block [ord::get_db_block]
set candidates {}
set kind_of {}
set origin {}
set reasons {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[flavour [$master getName]] ni {SLVT LVT} || ![llength [get_lib_cells -quiet */[$master getName]]]} {
        continue
    }
    set kind [kind_of $inst]
    dict set kind_of $name $kind
    dict set origin $name [$master getName]
    set clocked [regexp {^(test_clock_delay_|clkbuf_macro_)} $name]
    foreach mode $modes {
        if {[dict exists [lindex [dict get $surveys $mode] 1] $name]} {
            set clocked 1
        }
    }
    if {$clocked} {
        dict lappend reasons "clock network" $name
    } elseif {[dict exists $held $name]} {
        dict lappend reasons "scan_en or test_mode tree" $name
    } elseif {[$inst isDoNotTouch]} {
        dict lappend reasons "dont touch" $name
    } elseif {$kind ni $kinds} {
        dict lappend reasons "$kind not swapped" $name
    } elseif {[twin [$master getName] 1] eq "NULL"} {
        dict lappend reasons "no slower twin" $name
    } else {
        dict set candidates $name 1
    }
}
utl::info FLW 960 "Vt swap: [dict size $candidates] candidates of [dict size $kind_of] LVT and SLVT cells"

# the slack that a cell keeps in the modes that are not loaded
set other_slacks {}
foreach mode [lrange $modes 1 end] {
    dict for {name slack} [lindex [dict get $surveys $mode] 0] {
        if {![dict exists $other_slacks $name] || $slack < [dict get $other_slacks $name]} {
            dict set other_slacks $name $slack
        }
    }
}

# Rounds from the most slack down, each taken back where it breaks. A cell moves one threshold
# up a round, so an SLVT cell reaches RVT only in a later round that its slack as LVT passes.
set swapped {}
set blocked {}
set rounds {}
foreach threshold $thresholds {
    set slacks [lindex [survey_mode] 0]
    set batch {}
    foreach name [dict keys $candidates] {
        if {[dict exists $blocked $name]} {
            continue
        }
        set inst [$block findInst $name]
        set raised [twin [[$inst getMaster] getName] 1]
        if {$raised eq "NULL"} {
            continue
        }
        set slack [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : "inf"}]
        if {[dict exists $other_slacks $name]} {
            set slack [expr {min($slack, [dict get $other_slacks $name])}]
        }
        if {$slack >= $threshold} {
            if {![$inst swapMaster $raised]} {
                error "$name cannot take [$raised getName]"
            }
            dict set swapped $name 1
            dict set batch $name 1
        }
    }
    set moved [dict size $batch]
    set taken_back 0
    for {set pass 1} {1} {incr pass} {
        set found [violations $batch]
        if {![llength $found]} {
            break
        }
        set suspects [lsort -unique [concat {*}[lmap violation $found {lindex $violation 4}]]]
        if {![llength $suspects]} {
            utl::warn FLW 965 "Vt swap: round at $threshold ps, no swapped cell explains [lindex $found 0], so the round goes back"
            set suspects [dict keys $batch]
        }
        if {![llength $suspects] || $pass > 50} {
            error "round at $threshold ps: [llength $found] endpoints stay under their margin, first [lindex $found 0]"
        }
        swap_back $suspects
        foreach name $suspects {
            dict unset batch $name
            dict set blocked $name 1
        }
        incr taken_back [llength $suspects]
    }
    lappend rounds [list $threshold $moved $taken_back]
    utl::info FLW 961 "Vt swap: round at $threshold ps, [dict size $batch] kept, $taken_back taken back"
}

# Every mode at every corner, each in a fresh session, until none breaks. The functional session
# at SS is loaded afresh too, because the constraints pick the port budgets' reference register
# when they are read, and after the swap another register can be picked whose clock path shares
# less with the port registers' (scan_out[3] lost 9 ps of reconvergence credit so in r23).
set candidate $::env(WORK_DIR)/8_vt_candidate.odb
set checks {}
for {set attempt 1} {1} {incr attempt} {
    write_db $candidate
    set broken {}
    foreach mode $modes {
        foreach corner $corners {
            load_session $mode $corner $candidate
            set found [violations $swapped]
            lappend checks [list $attempt $mode $corner [llength $found]]
            if {[llength $found]} {
                set broken [list $mode $corner $found]
                break
            }
        }
        if {[llength $broken]} {
            break
        }
    }
    if {![llength $broken]} {
        break
    }
    lassign $broken mode corner found
    set suspects [lsort -unique [concat {*}[lmap violation $found {lindex $violation 4}]]]
    if {![llength $suspects] || $attempt >= 4} {
        error "$mode at $corner: [llength $found] endpoints under their margin, first [lindex $found 0]"
    }
    utl::warn FLW 962 "Vt swap: $mode at $corner, [llength $found] endpoints under their margin, [llength $suspects] cells taken back"
    swap_back $suspects 1
    foreach name $suspects {
        dict set blocked $name 1
    }
}
file delete $candidate
set block [ord::get_db_block]

# listing of the swap
set listing [open $::env(VT_SWAPS) w]
puts $listing "margin $setup_margin $hold_margin"
puts $listing "kinds $kinds"
foreach round $rounds {
    puts $listing "round [join $round]"
}
foreach check $checks {
    puts $listing "check [join $check]"
}
dict for {reason names} $reasons {
    puts $listing "kept [llength $names] $reason"
}
set by_kind {}
dict for {name kind} $kind_of {
    dict incr by_kind $kind
}
dict for {kind count} $by_kind {
    puts $listing "kind $kind $count [llength [lmap name [dict keys $candidates] {
        expr {[dict get $kind_of $name] eq $kind ? $name : [continue]}}]]"
}
set moves {}
foreach name [lsort [dict keys $swapped]] {
    set master [[[$block findInst $name] getMaster] getName]
    set move "[flavour [dict get $origin $name]] [flavour $master]"
    dict incr moves $move
    puts $listing "swap $name [dict get $kind_of $name] $move $master"
}
foreach from {SLVT LVT} {
    foreach to {LVT RVT} {
        if {$from ne $to} {
            puts $listing "move $from $to [expr {[dict exists $moves "$from $to"] ? [dict get $moves "$from $to"] : 0}]"
        }
    }
}
foreach name [lsort [dict keys $blocked]] {
    puts $listing "back $name [dict get $kind_of $name]"
}
puts $listing "seconds [expr {[clock seconds] - $started}]"
puts $listing "end [dict size $kind_of] [dict size $candidates] [dict size $swapped] [dict size $blocked]"
close $listing
utl::info FLW 963 "Vt swap: [dict size $swapped] of [dict size $kind_of] LVT and SLVT cells slower\
    ([join [lmap {move count} $moves {string cat "[join $move ->] $count"}] {, }]), [dict size $blocked] taken back"

# views
write_db $::env(RESULTS_DIR)/8_vt.odb

# The M5 blockages over the macro pins only steer the router. They are left out of the DEF, as in
# the flow's final stage.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/8_vt.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/8_vt.v

# The swap moves no wire, and the RVT cells' LEF differs from the LVT one in the threshold implant
# layers only, so the hold ECO's parasitics stand. Only the masters named in its connections change.
set names {}
set in_map 0
set rewritten 0
set source [open $::env(SPEF)]
set spef [open $::env(RESULTS_DIR)/8_vt.spef w]
while {[gets $source line] >= 0} {
    if {$line eq "*NAME_MAP"} {
        set in_map 1
    } elseif {$in_map && [regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
        dict set names $index $name
    } elseif {$in_map && $line ne ""} {
        set in_map 0
    }
    if {[regexp {^(\*I \*([0-9]+):\S+ \S+ \*D )(\S+)$} $line -> head index master]} {
        set name [regsub -all {\\([^][])} [dict get $names $index] {\1}]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "the parasitics name $name, which the database lacks"
        }
        set now [[$inst getMaster] getName]
        if {$now ne $master} {
            set line $head$now
            incr rewritten
        }
    }
    puts $spef $line
}
close $source
close $spef
utl::info FLW 964 "Vt swap: parasitics of 7_eco with $rewritten pin connections renamed"
