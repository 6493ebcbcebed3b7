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

# the patch: spare gates to use, cells to add and inputs to move, as listed by flow/eco_diff.py
set channel [open $::env(PATCH)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set spares {}
set listed {}
set moves {}
foreach line $lines {
    if {[string match "#*" $line]} {
        continue
    }
    if {[regexp {^spare (\S+) (\S+) \{(.*)\}$} $line -> name master pins]} {
        lappend spares [list $name $master $pins]
    } elseif {[regexp {^cell (\S+) (\S+) \{(.*)\}$} $line -> name master pins]} {
        lappend listed [list $name $master $pins]
    } elseif {[regexp {^connect \{(.*)\} (\S+) (\S+) (\S+)$} $line -> inst pin net old]} {
        lappend moves [list $inst $pin $net $old]
    } else {
        error "patch line not understood: $line"
    }
}
utl::info FLW 950 "patch: [llength $spares] spare gates to use, [llength $listed] cells to add, [llength $moves] inputs to move"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [expr {$found ? [list $x $y] : [centre [$iterm getInst]]}]
}

# value of the tie cell that drives a net, or nothing
proc tie_value {net} {
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    switch -glob [[[[$net getFirstOutput] getInst] getMaster] getName] {
        TIELO* { return 0 }
        TIEHI* { return 1 }
    }
    return ""
}

# Free spares are the cells named with the spare prefix whose every input is on a tie and whose
# output is open.
set free {}
set ties {0 {} 1 {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
        dict lappend ties 0 $inst
        continue
    }
    if {[string match TIEHI* $master]} {
        dict lappend ties 1 $inst
        continue
    }
    if {[string first $::env(SPARE_PREFIX) [$inst getName]] != 0} {
        continue
    }
    set open 1
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            if {[tie_value [$iterm getNet]] eq ""} {
                set open 0
            }
        }
    }
    if {$open && $inputs} {
        dict lappend free $master $inst
    }
}
utl::info FLW 953 "spares: [join [lmap {master insts} $free {string cat "[llength $insts] $master"}] {, }] free"

# net of the nearest tie of a value, for a constant input
proc tie_net {value place} {
    lassign $place x y
    set best ""
    set best_distance inf
    foreach tie [dict get $::ties $value] {
        lassign [centre $tie] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$distance < $best_distance} {
            set best $tie
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no tie cell gives the constant $value"
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
                rewire $iterm [odb::dbNet_create [ord::get_db_block] "[$best getName]_net"]
            }
            return [$iterm getNet]
        }
    }
}

# places that each net of the patch will reach: moved inputs now, and the gates of the patch as
# they are placed
set reach {}
foreach move $moves {
    lassign $move name pin net_name
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict lappend reach $net_name [pin_place [$inst findITerm $pin]]
    }
}

# Place of a new gate: the mean of the drivers of its inputs and the loads of its output, so
# that a net with loads all over the core does not pull it away.
proc gate_place {label master pins} {
    set block [ord::get_db_block]
    set places {}
    foreach pair $pins {
        lassign $pair pin net_name
        if {[regexp {^const[01]$} $net_name]} {
            continue
        }
        if {[dict exists $::reach $net_name]} {
            lappend places {*}[dict get $::reach $net_name]
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        if {[[[[ord::get_db] findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend places [pin_place $iterm]
                }
            }
        } elseif {[$net getFirstOutput] ne "NULL"} {
            lappend places [pin_place [$net getFirstOutput]]
        } else {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend places [list [$box xCenter] [$box yCenter]]
            }
        }
    }
    if {![llength $places]} {
        error "$label has no placed pin to be placed by"
    }
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Each spare gate takes the nearest free spare of its kind, from the output end of each tree
# down, so that the gates of a tree gather by its loads. Only where none is left is a cell added.
set spare_use {}
set taken {}
set added {}
foreach gate [lreverse $spares] {
    lassign $gate label master pins
    lassign [gate_place $label $master $pins] x y
    set best ""
    set best_distance inf
    if {[dict exists $free $master]} {
        foreach inst [dict get $free $master] {
            if {[dict exists $taken $inst]} {
                continue
            }
            lassign [centre $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::warn FLW 954 "no free $master spare is left for $label, so a cell is added"
        lappend added [list $label $master $pins [list $x $y]]
        continue
    }
    dict set taken $best 1
    dict set spare_use $label [list $best $master [ord::dbu_to_microns $best_distance]]
    foreach pair $pins {
        dict lappend reach [lindex $pair 1] [centre $best]
    }
}
foreach cell $listed {
    lassign $cell label master pins
    utl::warn FLW 955 "no spare fits $label ($master), so a cell is added"
    lappend added [list $label $master $pins [gate_place $label $master $pins]]
}

# nets that the patch's gates drive, made here when a moved input needs them first
set produced {}
foreach gate [concat $spares $listed] {
    foreach pair [lindex $gate 2] {
        dict set produced [lindex $pair 1] 1
    }
}

# Fill comes out only where cells are added. A patch of moved inputs and spare gates leaves every
# cell where it is, so that the change stays in the metal layers.
set metal_only [expr {[llength $added] == 0}]
if {!$metal_only} {
    remove_fillers
}
global_route -start_incremental

# Spares, ties and tie nets are kept from repairs, and the database refuses to rewire a kept
# instance or net, so each is released for its own change and kept again after it.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set kept [list $inst [$inst isDoNotTouch]]
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL" && $other ne ""} {
            lappend kept $other [$other isDoNotTouch]
        }
    }
    foreach {object flag} $kept {
        $object setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne ""} {
        $iterm connect $net
    }
    foreach {object flag} $kept {
        $object setDoNotTouch $flag
    }
}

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
    if {[regexp {^const([01])$} $net_name -> value]} {
        set net [tie_net $value [pin_place $iterm]]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL" && [dict exists $produced $net_name]} {
            set net [odb::dbNet_create $block $net_name]
        }
        if {$net eq "NULL"} {
            set net [find_net $block $net_name]
        }
    }
    rewire $iterm $net
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
}

# pins of a used spare or a new cell onto the patch's nets, constants onto the nearest tie
proc connect_pins {inst pins} {
    set block [ord::get_db_block]
    foreach pair $pins {
        lassign $pair pin net_name
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {[regexp {^const([01])$} $net_name -> value]} {
            if {[tie_value $old] eq $value} {
                continue
            }
            set net [tie_net $value [centre $inst]]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
        }
        if {$old ne "NULL"} {
            dict set ::touched [$old getName] 1
        }
        rewire $iterm $net
        dict set ::touched [$net getName] 1
    }
}

# spares taken off their ties
dict for {label use} $spare_use {
    lassign $use inst master distance
    connect_pins $inst [lindex [lsearch -inline -index 0 $spares $label] 2]
}

# new cells where the patch's gates will be, legalized below
foreach cell $added {
    lassign $cell name master_name pins place
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    connect_pins $inst $pins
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
utl::info FLW 951 "patch applied: [llength $moves] inputs moved, [dict size $spare_use] spares used, [llength $added] cells added, [llength $removed] cells removed, [dict size $spare] left as spares, [llength $gone] nets removed"

# new cells legalized with every other cell locked
if {!$metal_only} {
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
dict for {label use} $spare_use {
    lassign $use inst master distance
    puts $listing [format "used %s %s %s %.2f" $label [$inst getName] $master $distance]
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
puts $listing "end [llength $moves] [llength $added] [llength $removed] [dict size $spare] [llength [lsort -unique $rerouted]] [dict size $spare_use]"
close $listing

# views
write_db $::env(OUT_DIR)/8_patch.odb

# parasitics of the new layout, extracted as the flow's final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/8_patch.spef
