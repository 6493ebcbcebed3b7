foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(START_ODB)
set block [ord::get_db_block]

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch names net $name, which the database lacks"
    }
    return $net
}

# the patch: cells to add and inputs to move, as listed by flow/eco_diff.py
set channel [open $::env(PATCH)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set added {}
set moves {}
foreach line $lines {
    if {[string match "#*" $line]} {
        continue
    }
    if {[regexp {^cell (\S+) (\S+) \{(.*)\}$} $line -> name master pins]} {
        lappend added [list $name $master $pins]
    } elseif {[regexp {^connect \{(.*)\} (\S+) (\S+) (\S+)$} $line -> inst pin net old]} {
        lappend moves [list $inst $pin $net $old]
    } else {
        error "patch line not understood: $line"
    }
}
utl::info FLW 950 "patch: [llength $added] cells to add, [llength $moves] inputs to move"

# Fill comes out only where cells are added. A patch of moved inputs alone leaves every cell where
# it is, so that the change stays in the metal layers.
set metal_only [expr {[llength $added] == 0}]
if {!$metal_only} {
    remove_fillers
}
global_route -start_incremental

# moved inputs
# Every input is checked against the net that the patch expects it on, so that a patch written
# from another database stops here.
set touched {}
foreach move $moves {
    lassign $move name pin net_name old_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch names cell $name, which the database lacks"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        error "$name/$pin is not on $old_name"
    }
    set net [find_net $block $net_name]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] 1
    dict set touched $net_name 1
}

# new cells, at the mean place of the pins of their nets
foreach cell $added {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach pair $pins {
        lassign $pair pin net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect $net
        dict set touched $net_name 1
    }
}

# gates left without loads
# In a metal-only patch they stay in place with their outputs unconnected, as spare cells. Otherwise
# they are removed until none is left. Only combinational cells are looked at, so that no
# register, clock cell or macro is lost.
set removed {}
set spare {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [dict exists $spare [$inst getName]]} {
            continue
        }
        set kept 0
        foreach pattern {DFF* SDF* DHL* DLL* ICG* TAP* FILL* DECAP* TIE*} {
            if {[string match $pattern [$master getName]]} {
                set kept 1
            }
        }
        if {$kept} {
            continue
        }
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set used 1
                }
            }
        }
        if {!$outputs || $used} {
            continue
        }
        if {$metal_only} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    dict set touched [$net getName] 1
                    $iterm disconnect
                }
            }
            dict set spare [$inst getName] [$master getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        set sweep 1
    }
}

# nets left with no pin at all
set gone {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        lappend gone $name
        dict unset touched $name
    }
}
utl::info FLW 951 "patch applied: [llength $moves] inputs moved, [llength $added] cells added, [llength $removed] cells removed, [dict size $spare] left as spares, [llength $gone] nets removed"

# new cells next to the pins of their nets, legalized with every other cell locked
if {!$metal_only} {
    foreach cell $added {
        set inst [$block findInst [lindex $cell 0]]
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
                    lassign [$other getAvgXY] found px py
                    if {$found} {
                        incr x $px
                        incr y $py
                        incr count
                    }
                }
            }
        }
        if {!$count} {
            error "cell [lindex $cell 0] has no placed neighbour"
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [string first $::env(CELL_PREFIX) [$inst getName]] != 0} {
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
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental

# A detailed route can stop on nets that the patch did not touch (DRT-1231). The wires of every
# net that its message names are destroyed too, and the route is run again.
set drc_report $::env(REPORT_DIR)/route_drc.rpt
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
    utl::warn FLW 952 "detailed route stopped on [llength $stuck] nets, whose wires are routed again"
    foreach net $stuck {
        lappend rerouted [$net getName]
        odb::dbWire_destroy [$net getWire]
    }
}
if {[file size $drc_report]} {
    error "detailed route left violations, see $drc_report"
}
if {!$metal_only} {
    filler_placement $::env(FILL_CELLS)
}
global_connect

# list of the change
set listing [open $::env(REPORT_DIR)/patch.rpt w]
puts $listing "patch $::env(PATCH)"
puts $listing "start $::env(START_ODB)"
puts $listing "metal_only $metal_only"
foreach move $moves {
    puts $listing "moved [join $move]"
}
foreach cell $added {
    puts $listing "added [lindex $cell 0] [lindex $cell 1]"
}
foreach entry $removed {
    puts $listing "removed [join $entry]"
}
dict for {name master} $spare {
    puts $listing "spare $name $master"
}
foreach name [lsort -unique $rerouted] {
    puts $listing "rerouted $name"
}
puts $listing "end [llength $moves] [llength $added] [llength $removed] [dict size $spare] [llength [lsort -unique $rerouted]]"
close $listing

# views
write_db $::env(OUT_DIR)/8_patch.odb

# parasitics of the new layout, extracted as the flow's final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/8_patch.spef
