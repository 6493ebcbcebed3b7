set classes {logic register clock hold repair port spare}
set labels {
    logic "logic"
    register "registers (flops, latches)"
    clock "clock tree"
    hold "hold cells"
    repair "repair buffers"
    port "port buffers"
    spare "spare cells"
}
set limits {
    AREA_BASE_MAX_UM2 base "standard cells without hold and spare cells"
    AREA_TOTAL_MAX_UM2 total "standard cells"
}

proc give_up {what} {
    puts "area FAIL: $what"
    exit 1
}

foreach name {ODB LIB_DIR FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach name {ODB FUNC_SDC} {
    if {![file readable $::env($name)]} {
        give_up "$name $::env($name) cannot be read"
    }
}

set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${kind}_${vt}_TT_nldm_2*]]
        if {![llength $files]} {
            give_up "no $kind $vt Liberty at TT in $::env(LIB_DIR)"
        }
        lappend libraries [lindex $files 0]
    }
}
lappend libraries $::env(LIB_DIR)/fakeregfile_128x64.lib $::env(LIB_DIR)/fakeram7_64x28.lib
foreach library $libraries {
    if {![file readable $library]} {
        give_up "$library cannot be read"
    }
    read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] cell_classes.tcl]

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# area by class
set counts {}
set areas {}
foreach class [concat $classes macro physical] {
    dict set counts $class 0
    dict set areas $class 0.0
}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + [area [$inst getMaster]]}]
}
set total 0.0
set total_count 0
foreach class $classes {
    set total [expr {$total + [dict get $areas $class]}]
    incr total_count [dict get $counts $class]
}
if {$total <= 0} {
    give_up "no standard cells in $::env(ODB)"
}
set base [expr {$total - [dict get $areas hold] - [dict get $areas spare]}]
set base_count [expr {$total_count - [dict get $counts hold] - [dict get $counts spare]}]
set figures [dict create base $base total $total]

puts "database: $::env(ODB)"
foreach rule $class_rules {
    puts "rule: $rule"
}
set format "%-45s %7s %11s %8s"
puts [format $format class cells "area um2" "% area"]
set rows {}
foreach class $classes {
    lappend rows [list $class [dict get $labels $class] [dict get $counts $class] [dict get $areas $class]]
}
lappend rows [list base "standard cells without hold and spare cells" $base_count $base]
lappend rows [list total "standard cells" $total_count $total]
foreach row $rows {
    lassign $row key label count value
    puts [format $format $label $count [format %.2f $value] [format %.2f [expr {100.0 * $value / $total}]]]
}
puts [format $format "macros (apart)" [dict get $counts macro] [format %.2f [dict get $areas macro]] -]
puts [format "excluded: %d tap, fill and decap cells of %.2f um2" [dict get $counts physical] [dict get $areas physical]]

if {[info exists ::env(AREA_CSV)] && $::env(AREA_CSV) ne ""} {
    set csv [open $::env(AREA_CSV) w]
    puts $csv "class,cells,area_um2"
    lappend rows [list macro "" [dict get $counts macro] [dict get $areas macro]]
    lappend rows [list physical "" [dict get $counts physical] [dict get $areas physical]]
    foreach row $rows {
        lassign $row key label count value
        puts $csv [format "%s,%d,%.3f" $key $count $value]
    }
    close $csv
}

# the total against the hold breakdown's standard-cell area of the same database
set failures 0
if {[info exists ::env(HOLD_BREAKDOWN_LOG)] && $::env(HOLD_BREAKDOWN_LOG) ne ""} {
    if {![file readable $::env(HOLD_BREAKDOWN_LOG)]} {
        give_up "hold breakdown log $::env(HOLD_BREAKDOWN_LOG) cannot be read"
    }
    set channel [open $::env(HOLD_BREAKDOWN_LOG)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^database: (.*)$} $text -> database]
        || ![regexp -line {^standard cells: ([0-9.]+) um2} $text -> hold_total]} {
        give_up "$::env(HOLD_BREAKDOWN_LOG) gives no database and standard-cell area"
    }
    if {[file normalize $database] ne [file normalize $::env(ODB)]} {
        give_up "$::env(HOLD_BREAKDOWN_LOG) is of $database"
    }
    if {abs($hold_total - $total) > 0.05} {
        puts [format "total: missed, %.2f um2 against the hold breakdown's %s um2" $total $hold_total]
        incr failures
    } else {
        puts [format "total: %.2f um2, equal to the hold breakdown's %s um2" $total $hold_total]
    }
}

# limits
foreach {variable figure label} $limits {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        continue
    }
    set limit $::env($variable)
    if {![string is double -strict $limit]} {
        give_up "$variable is not a number: $limit"
    }
    set value [dict get $figures $figure]
    set verdict [expr {$value <= $limit ? "met" : "missed"}]
    puts [format "limit: %s %.2f um2, %s (at most %s, %s)" $label $value $verdict $limit $variable]
    if {$verdict eq "missed"} {
        incr failures
    }
}
if {$failures} {
    puts "area classes: FAIL, $failures of the checked figures missed"
    exit 1
}
puts [format "area classes: standard cells %.2f um2, %.2f um2 without hold and spare cells, macros apart" $total $base]
exit 0
