set slvt_limit_pct 35.0
set utilization_target_pct 54.0
set utilization_tolerance_pct 1.0

proc give_up {what} {
    puts "cells FAIL: $what"
    exit 1
}

foreach name {ODB FLOORPLAN_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    if {![file readable $::env($name)]} {
        give_up "$name $::env($name) cannot be read"
    }
}

proc area {master micron} {
    expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}
}

# taps, fillers and decaps have no signal pins and count for neither mix nor utilization
proc logic_cell {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# {core area, standard-cell area, macro area, cells by threshold, area by threshold, routed}
proc survey {file} {
    ord::clear
    if {[catch {read_db $file} message]} {
        give_up "$file cannot be read as a database: $message"
    }
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set result [dict create core [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}] \
        cells 0.0 macros 0.0 macro_count 0 routed 0]
    foreach vt {SLVT LVT RVT} {
        dict set result count $vt 0
        dict set result area $vt 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set result macros [expr {[dict get $result macros] + [area $master $micron]}]
            dict incr result macro_count
            continue
        }
        if {![logic_cell $master]} {
            continue
        }
        switch -regexp -- [$master getName] {
            {_SL$} { set vt SLVT }
            {_L$} { set vt LVT }
            {_R$} { set vt RVT }
            default { give_up "threshold of [$master getName] ([$inst getName]) is unknown" }
        }
        dict set result cells [expr {[dict get $result cells] + [area $master $micron]}]
        dict set result count $vt [expr {[dict get $result count $vt] + 1}]
        dict set result area $vt [expr {[dict get $result area $vt] + [area $master $micron]}]
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set result routed 1
            break
        }
    }
    return $result
}

set floorplan [survey $::env(FLOORPLAN_ODB)]
set final [survey $::env(ODB)]
set cell_count [tcl::mathop::+ {*}[dict values [dict get $final count]]]
if {!$cell_count} {
    give_up "no standard cells in $::env(ODB)"
}
if {![dict get $floorplan macro_count]} {
    give_up "no macros in $::env(FLOORPLAN_ODB), so it is no floorplan of this design"
}

set format "%-44s %9s  %s"
set failures 0
puts "database: $::env(ODB)"
puts "floorplan: $::env(FLOORPLAN_ODB)"
puts [format $format figure value verdict]
puts [format $format "standard cells" $cell_count -]
puts [format $format "macros" [dict get $final macro_count] -]
foreach vt {SLVT LVT RVT} {
    set cell_share [expr {100.0 * [dict get $final count $vt] / $cell_count}]
    set area_share [expr {100.0 * [dict get $final area $vt] / [dict get $final cells]}]
    set verdict -
    if {$vt eq "SLVT"} {
        set verdict [expr {$cell_share <= $slvt_limit_pct ? "met" : "missed"}]
        append verdict " (at most $slvt_limit_pct%)"
        if {$cell_share > $slvt_limit_pct} {
            incr failures
        }
    }
    puts [format $format "$vt share of cells %" [format %.2f $cell_share] $verdict]
    puts [format $format "$vt share of cell area %" [format %.2f $area_share] -]
}

foreach {label survey} [list floorplan $floorplan final $final] {
    set utilization [expr {100.0 * ([dict get $survey cells] + [dict get $survey macros]) / [dict get $survey core]}]
    if {$label eq "floorplan"} {
        set missed [expr {abs($utilization - $utilization_target_pct) > $utilization_tolerance_pct}]
        set verdict [expr {$missed ? "missed" : "met"}]
        append verdict " ($utilization_target_pct within $utilization_tolerance_pct)"
        incr failures $missed
        puts [format $format "utilization at the floorplan %" [format %.2f $utilization] $verdict]
    } else {
        set stage [expr {[dict get $survey routed] ? "after routing" : "of this database (not routed)"}]
        puts [format $format "utilization $stage %" [format %.2f $utilization] reported]
    }
}

if {$failures} {
    puts "cell mix: FAIL, $failures figures missed"
    exit 1
}
puts "cell mix: all figures met"
exit 0
