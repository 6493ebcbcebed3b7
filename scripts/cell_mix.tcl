set slvt_limit_pct 35.0
set utilization_target_pct 54.0
set utilization_tolerance_pct 1.0

proc give_up {what} {
    puts "cells FAIL: $what"
    exit 1
}

foreach name {ODB FLOORPLAN_ODB LIB_DIR FUNC_SDC SHIFT_SDC} {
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

# The clock tree is every cell that drives a clock, or reads one without being a register or a
# macro, in either mode: buffers, inverters, clock gates, clock muxes and delay lines.
proc clock_tree {file} {
    set tree {}
    foreach mode {FUNC SHIFT} {
        ord::clear
        foreach vt {LVT SLVT RVT} {
            foreach kind {AO INVBUF OA SEQ SIMPLE} {
                set files [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${kind}_${vt}_SS_nldm_2*]]
                if {![llength $files]} {
                    give_up "no $kind $vt Liberty at SS in $::env(LIB_DIR)"
                }
                read_liberty [lindex $files 0]
            }
        }
        foreach macro {fakeregfile_128x64 fakeram7_64x28} {
            read_liberty $::env(LIB_DIR)/$macro.lib
        }
        if {[catch {read_db $file} message]} {
            give_up "$file cannot be read as a database: $message"
        }
        set ::clock_tree_built 1
        if {[catch {read_sdc $::env(${mode}_SDC)} message]} {
            give_up "$::env(${mode}_SDC) cannot be read: $message"
        }
        set registers {}
        foreach cell [all_registers -cells] {
            dict set registers [[sta::sta_to_db_inst $cell] getName] 1
        }
        set found 0
        foreach pin [get_pins -hierarchical *] {
            if {![sta::is_clock $pin]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [$inst getName]
            if {[get_property $pin direction] eq "output" || (![dict exists $registers $name] && ![[$inst getMaster] isBlock])} {
                dict set tree $name 1
                incr found
            }
        }
        if {!$found} {
            give_up "no clock tree in [string tolower $mode] mode of $file"
        }
    }
    return $tree
}

# {core area, standard-cell area, macro area, cells and area by part and threshold, routed}
proc survey {file {tree {}}} {
    ord::clear
    if {[catch {read_db $file} message]} {
        give_up "$file cannot be read as a database: $message"
    }
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set result [dict create core [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}] \
        cells 0.0 macros 0.0 macro_count 0 routed 0 spare_count 0 spare_area 0.0]
    foreach part {logic tree} {
        foreach vt {SLVT LVT RVT} {
            dict set result count $part $vt 0
            dict set result area $part $vt 0.0
        }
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
        set part [expr {[dict exists $tree [$inst getName]] ? "tree" : "logic"}]
        dict set result cells [expr {[dict get $result cells] + [area $master $micron]}]
        if {[string match spare_* [$inst getName]]} {
            dict incr result spare_count
            dict set result spare_area [expr {[dict get $result spare_area] + [area $master $micron]}]
        }
        dict set result count $part $vt [expr {[dict get $result count $part $vt] + 1}]
        dict set result area $part $vt [expr {[dict get $result area $part $vt] + [area $master $micron]}]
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
set final [survey $::env(ODB) [clock_tree $::env(ODB)]]

# cells and area of a part, or of both, for one threshold or all
proc total {survey what parts {vts {SLVT LVT RVT}}} {
    set sum 0
    foreach part $parts {
        foreach vt $vts {
            set sum [expr {$sum + [dict get $survey $what $part $vt]}]
        }
    }
    return $sum
}
set cell_count [total $final count {logic tree}]
if {!$cell_count} {
    give_up "no standard cells in $::env(ODB)"
}
if {![total $final count tree]} {
    give_up "no clock tree cell in $::env(ODB)"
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
puts [format $format "clock tree cells" [total $final count tree] -]
puts [format $format "spare cells (spare_*)" [dict get $final spare_count] -]
puts [format $format "spare share of cell area %" [format %.2f [expr {100.0 * [dict get $final spare_area] / [dict get $final cells]}]] -]
foreach vt {SLVT LVT RVT} {
    set cell_share [expr {100.0 * [total $final count {logic tree} $vt] / $cell_count}]
    set area_share [expr {100.0 * [total $final area {logic tree} $vt] / [dict get $final cells]}]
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

# the floorplan check's pending row for its utilization item covers this figure too
set utilization_pending ""
if {[info exists ::env(PENDING_FILE)] && [file readable $::env(PENDING_FILE)]} {
    set pending_file [open $::env(PENDING_FILE)]
    foreach line [split [read $pending_file] \n] {
        regexp {^own:floorplan_check:utilization\s+(.*)$} $line -> utilization_pending
    }
    close $pending_file
}

foreach {label survey} [list floorplan $floorplan final $final] {
    set utilization [expr {100.0 * ([dict get $survey cells] + [dict get $survey macros]) / [dict get $survey core]}]
    if {$label eq "floorplan"} {
        set missed [expr {abs($utilization - $utilization_target_pct) > $utilization_tolerance_pct}]
        set verdict [expr {$missed ? "missed" : "met"}]
        if {$missed && $utilization_pending ne ""} {
            set verdict pending
            set missed 0
        } elseif {!$missed && $utilization_pending ne ""} {
            set verdict "met, but still in the pending list"
            set missed 1
        }
        append verdict " ($utilization_target_pct within $utilization_tolerance_pct)"
        incr failures $missed
        puts [format $format "utilization at the floorplan %" [format %.2f $utilization] $verdict]
    } else {
        set stage [expr {[dict get $survey routed] ? "after routing" : "of this database (not routed)"}]
        puts [format $format "utilization $stage %" [format %.2f $utilization] reported]
    }
}

# the mix by threshold, with the clock tree apart
puts ""
set mix "%-10s %12s %12s %12s %12s"
puts [format $mix threshold "logic cells %" "logic area %" "tree cells %" "tree area %"]
foreach vt {LVT RVT SLVT} {
    set row [list $vt]
    foreach part {logic tree} {
        lappend row [format %.2f [expr {100.0 * [total $final count $part $vt] / [total $final count $part]}]] \
            [format %.2f [expr {100.0 * [total $final area $part $vt] / [total $final area $part]}]]
    }
    puts [format $mix {*}$row]
}
puts ""

if {$failures} {
    puts "cell mix: FAIL, $failures figures missed"
    exit 1
}
puts "cell mix: all figures met"
exit 0
