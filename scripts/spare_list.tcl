set failures 0
proc fail {what} {
    puts "spares FAIL: $what"
    incr ::failures
}
proc give_up {what} {
    puts "spares FAIL: $what"
    exit 1
}

foreach name {SPARE_ODB SPARE_SETTINGS SPARE_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach name {SPARE_ODB SPARE_SETTINGS} {
    if {![file readable $::env($name)]} {
        give_up "$name $::env($name) cannot be read"
    }
}

# spare settings of the placement stage, continuation lines joined
set channel [open $::env(SPARE_SETTINGS)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set settings {}
foreach line [split $text \n] {
    if {[regexp {^\s*export\s+(SPARE_\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name [regsub -all {\s+} $value " "]
    }
}
foreach name {SPARE_CELLS SPARE_TIES SPARE_GRID SPARE_REGIONS SPARE_REGION_CLUSTERS} {
    if {![dict exists $settings $name]} {
        give_up "$name is missing from $::env(SPARE_SETTINGS)"
    }
}
set slots [concat [dict get $settings SPARE_TIES] [dict get $settings SPARE_CELLS]]
lassign [dict get $settings SPARE_GRID] columns rows
set clusters [dict create grid [expr {$columns * $rows}]]
foreach {region prefix} [dict get $settings SPARE_REGIONS] {
    dict set clusters $region [dict get $settings SPARE_REGION_CLUSTERS]
}

if {[catch {read_db $::env(SPARE_ODB)} message]} {
    give_up "$::env(SPARE_ODB) cannot be read as a database: $message"
}
set block [ord::get_db_block]

proc lookup {values key fallback} {
    expr {[dict exists $values $key] ? [dict get $values $key] : $fallback}
}

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc tied {net} {
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]
}

# every spare with its state: a tie, free (inputs on ties, output open) or used
set cell_area 0.0
set found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([a-z]+)(\d+)_(\d+)_[a-z0-9]+$} $name -> region number slot]} {
        fail "$name is not named as a spare of a cluster"
        continue
    }
    set state free
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {[string match TIE* [$master getName]]} {
                set state tie
            } elseif {$net ne "NULL"} {
                set state used
            }
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            if {![tied [$iterm getNet]]} {
                set state [expr {$state eq "free" ? "loose" : $state}]
            }
        }
    }
    if {$state eq "loose"} {
        fail "$name has an input off its tie and no load"
    }
    if {![$inst isDoNotTouch]} {
        fail "$name is not kept from repairs"
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    lassign [$inst getLocation] x y
    dict set found $region $number $slot [list $name [$master getName] $state \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [area $master]]
}
if {$cell_area <= 0} {
    give_up "no standard cells in $::env(SPARE_ODB)"
}

# every cluster of the settings, with every slot on its own kind
set count {}
set spare_area {}
dict for {region number_of} $clusters {
    for {set number 0} {$number < $number_of} {incr number} {
        for {set slot 0} {$slot < [llength $slots]} {incr slot} {
            set kind [lindex $slots $slot]
            if {![dict exists $found $region $number $slot]} {
                fail "spare_$region${number} has no cell in slot $slot ($kind)"
                continue
            }
            lassign [dict get $found $region $number $slot] name master state x y cell
            if {$master ne $kind} {
                fail "$name is a $master, not a $kind"
            }
            dict incr count "$region $master $state"
            dict set spare_area $region [expr {[lookup $spare_area $region 0.0] + $cell}]
        }
    }
}
dict for {region numbers} $found {
    if {![dict exists $clusters $region]} {
        fail "spare region $region is not in the settings"
    }
}

# the list: kinds by region, then every cluster with its place
set kinds [lsort -unique $slots]
set report [open $::env(SPARE_LIST) w]
puts $report "database $::env(SPARE_ODB)"
set format "%-10s %-22s %6s %6s %6s"
puts $report [format $format region kind cells free used]
set total_cells 0
set total_area 0.0
foreach region [dict keys $clusters] {
    foreach kind $kinds {
        set free [lookup $count "$region $kind free" 0]
        set used [lookup $count "$region $kind used" 0]
        set ties [lookup $count "$region $kind tie" 0]
        set cells [expr {$free + $used + $ties}]
        incr total_cells $cells
        puts $report [format $format $region $kind $cells [expr {$ties ? "-" : $free}] [expr {$ties ? "-" : $used}]]
    }
    set total_area [expr {$total_area + [lookup $spare_area $region 0.0]}]
}
puts $report ""
puts $report [format "%-12s %9s %9s  %s" cluster "x um" "y um" "used"]
dict for {region numbers} $found {
    foreach number [lsort -integer [dict keys $numbers]] {
        set taken {}
        set first ""
        foreach slot [lsort -integer [dict keys [dict get $numbers $number]]] {
            lassign [dict get $numbers $number $slot] name master state x y
            if {$first eq ""} {
                set first [list $x $y]
            }
            if {$state eq "used"} {
                lappend taken $name
            }
        }
        puts $report [format "%-12s %9.2f %9.2f  %s" spare_$region$number {*}$first [expr {[llength $taken] ? [join $taken ,] : "-"}]]
    }
}
close $report

puts "database: $::env(SPARE_ODB)"
puts [format "spares: %d cells in %d clusters, %.2f um2, %.2f%% of %.1f um2 of standard cells" $total_cells \
    [tcl::mathop::+ {*}[dict values $clusters]] $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area]
foreach kind $kinds {
    set line [format "%-22s" $kind]
    foreach state {free used tie} {
        set number 0
        foreach region [dict keys $clusters] {
            incr number [lookup $count "$region $kind $state" 0]
        }
        if {$number} {
            append line " $number $state"
        }
    }
    puts $line
}
if {$failures} {
    puts "spare list: FAIL, $failures faults"
    exit 1
}
puts "spare list: every cluster whole, written to $::env(SPARE_LIST)"
exit 0
