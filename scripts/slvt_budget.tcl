proc give_up {what} {
    puts "SLVT budget: FAIL, $what"
    exit 1
}

foreach name {ODB LEAKAGE_SS_MAX_UW SLVT_LEAK_NW RELEASE_LEAKAGE_SS_UW RELEASE_SLVT_CELLS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach name {LEAKAGE_SS_MAX_UW SLVT_LEAK_NW RELEASE_LEAKAGE_SS_UW RELEASE_SLVT_CELLS} {
    if {![string is double -strict $::env($name)] || $::env($name) < 0} {
        give_up "$name is no number: $::env($name)"
    }
}
if {![file readable $::env(ODB)]} {
    give_up "$::env(ODB) cannot be read"
}
if {[catch {read_db $::env(ODB)} message]} {
    give_up "$::env(ODB) cannot be read as a database: $message"
}

# standard cells by threshold, taps, fillers and decaps left out
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        continue
    }
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { give_up "threshold of [$master getName] ([$inst getName]) is unknown" }
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
    give_up "no standard cells in $::env(ODB)"
}
set slvt [dict get $counts SLVT]

# The cells other than SLVT leak what release 2.0's did without its SLVT cells. What is left
# under the leakage bar at SS pays for SLVT cells at their own leakage each.
set cell_leak_uw [expr {$::env(SLVT_LEAK_NW) / 1000.0}]
if {$cell_leak_uw <= 0} {
    give_up "SLVT_LEAK_NW must be above zero"
}
set rest_uw [expr {$::env(RELEASE_LEAKAGE_SS_UW) - $::env(RELEASE_SLVT_CELLS) * $cell_leak_uw}]
set budget [expr {int(floor(($::env(LEAKAGE_SS_MAX_UW) - $rest_uw) / $cell_leak_uw))}]
set forced [expr {[info exists ::env(SLVT_BUDGET)] && $::env(SLVT_BUDGET) ne ""}]
if {$forced} {
    if {![string is integer -strict $::env(SLVT_BUDGET)]} {
        give_up "SLVT_BUDGET is no whole number: $::env(SLVT_BUDGET)"
    }
    set budget $::env(SLVT_BUDGET)
}

set lines {}
lappend lines "database $::env(ODB)"
lappend lines [format "leakage bar at SS            %10.2f uW" $::env(LEAKAGE_SS_MAX_UW)]
lappend lines [format "release 2.0 leakage at SS    %10.2f uW with %d SLVT cells" \
    $::env(RELEASE_LEAKAGE_SS_UW) $::env(RELEASE_SLVT_CELLS)]
lappend lines [format "SLVT cell leakage at SS      %10.3f uW" $cell_leak_uw]
lappend lines [format "leakage without SLVT         %10.3f uW = %.2f - %d x %.3f" $rest_uw \
    $::env(RELEASE_LEAKAGE_SS_UW) $::env(RELEASE_SLVT_CELLS) $cell_leak_uw]
if {$forced} {
    lappend lines "SLVT budget                  [format %10d $budget] cells, given"
} else {
    lappend lines [format "SLVT budget                  %10d cells = floor((%.2f - %.3f) / %.3f)" $budget \
        $::env(LEAKAGE_SS_MAX_UW) $rest_uw $cell_leak_uw]
}
lappend lines ""
lappend lines [format "%-8s %8s %8s" threshold cells "share %"]
foreach vt {LVT RVT SLVT} {
    lappend lines [format "%-8s %8d %8.2f" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
lappend lines [format "%-8s %8d" all $cells]
lappend lines ""
if {$budget < 0} {
    set verdict "SLVT budget: FAIL, the budget is below zero ($budget)"
} elseif {$slvt > $budget} {
    set verdict "SLVT budget: FAIL, $slvt SLVT cells ([format %.2f [expr {100.0 * $slvt / $cells}]]%), over the budget of $budget"
} else {
    set verdict "SLVT budget: PASS, $slvt SLVT cells ([format %.2f [expr {100.0 * $slvt / $cells}]]%) within the budget of $budget"
}
lappend lines $verdict

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [string match *FAIL* $verdict]
