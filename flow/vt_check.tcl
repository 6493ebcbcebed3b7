source [file join [file dirname [info script]] eco_read.tcl]

# The leakage bar of the specification, standard cells at SS. The swap's figure is at default
# activity and the specification's at the workload's, but leakage does not depend on activity.
set leakage_max_uw [expr {[info exists ::env(LEAKAGE_SS_MAX_UW)] && $::env(LEAKAGE_SS_MAX_UW) ne "" ? $::env(LEAKAGE_SS_MAX_UW) : 542.78}]
set leakage_corner SS
set setup_drift 1.5
set slvt_max_pct [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 35.0}]

set modes $::env(VT_MODES)
set corners $::env(VT_CORNERS)
set before [read_sessions $::env(VT_BEFORE) $modes $corners]
set after [read_sessions $::env(VT_AFTER) $modes $corners]

# listing of the swap
set swaps {}
set backs {}
set kinds {}
set kept {}
set moves {}
set moves_listed {}
set ended 0
set channel [open $::env(VT_SWAPS)]
foreach line [split [string trimright [read $channel] \n] \n] {
    if {[regexp {^swap (\S+) (\S+) (SLVT|LVT) (LVT|RVT) (\S+)$} $line -> name kind from to master]} {
        dict set swaps $name [list $kind $master]
        dict incr moves "$from $to"
    } elseif {[regexp {^move (SLVT|LVT) (LVT|RVT) ([0-9]+)$} $line -> from to count]} {
        dict set moves_listed "$from $to" $count
    } elseif {[regexp {^back (\S+) (\S+)$} $line -> name kind]} {
        dict set backs $name $kind
    } elseif {[regexp {^kind (\S+) ([0-9]+) ([0-9]+)$} $line -> kind count candidates]} {
        dict set kinds $kind [list $count $candidates]
    } elseif {[regexp {^kept ([0-9]+) (.*)$} $line -> count reason]} {
        dict set kept $reason $count
    } elseif {[regexp {^end ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$} $line -> considered candidates swapped taken_back]} {
        set ended [expr {$swapped == [dict size $swaps] && $taken_back == [dict size $backs]}]
    } elseif {![regexp {^margin (\S+) (\S+)$} $line -> setup_margin hold_margin]
        && ![regexp {^seconds ([0-9]+)$} $line -> seconds] && ![regexp {^(kinds|round|check) } $line]} {
        error "$::env(VT_SWAPS): line not understood: $line"
    }
}
close $channel
if {!$ended || ![info exists setup_margin] || ![info exists seconds]} {
    error "$::env(VT_SWAPS) is incomplete"
}
dict for {move count} $moves_listed {
    if {$count != ([dict exists $moves $move] ? [dict get $moves $move] : 0)} {
        error "$::env(VT_SWAPS): $count cells listed [join $move ->], other than its swap lines"
    }
}

# power of one database at every corner, by group
proc read_power {folder} {
    set power {}
    foreach corner $::corners {
        set file $folder/$corner.rpt
        if {![file readable $file]} {
            error "no power report $file"
        }
        set channel [open $file]
        set ended 0
        foreach line [split [string trimright [read $channel] \n] \n] {
            if {[regexp {^power (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> group internal switching leakage total]} {
                dict set power $corner $group [list $internal $switching $leakage $total]
            } elseif {$line eq "end"} {
                set ended 1
            } elseif {![regexp {^(session|database) } $line]} {
                error "$file: line not understood: $line"
            }
        }
        close $channel
        if {!$ended || [dict size [dict get $power $corner]] != 6} {
            error "$file is incomplete"
        }
    }
    return $power
}
set power_before [read_power $::env(POWER_BEFORE)]
set power_after [read_power $::env(POWER_AFTER)]

# standard cells only, since the macros' leakage does not depend on the swap
proc cell_power {power corner column} {
    set sum 0.0
    foreach group {Sequential Combinational Clock} {
        set sum [expr {$sum + [lindex [dict get $power $corner $group] $column]}]
    }
    return $sum
}

# unit of a cell name, its first two levels, or none for a name without hierarchy
proc name_unit {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[llength $parts] < 2} {
        return ""
    }
    join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .
}

# Synthesis leaves most logic cells without a hierarchical name. Such a cell takes the commonest
# unit among the nearest named cells on its nets, as the unit picture does, leaving out nets of
# more than 16 pins (clocks, resets, scan enable).
proc unit_of {inst} {
    set unit [name_unit [$inst getName]]
    if {$unit ne ""} {
        return $unit
    }
    set seen [dict create [$inst getName] 1]
    set ring [list $inst]
    for {set depth 1} {$depth <= 6 && [llength $ring]} {incr depth} {
        set next {}
        set votes {}
        foreach cell $ring {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set name [$neighbour getName]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    lappend next $neighbour
                    set unit [name_unit $name]
                    if {$unit ne ""} {
                        dict incr votes $unit
                    }
                }
            }
        }
        if {[dict size $votes]} {
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
        }
        set ring $next
    }
    return unassigned
}

# standard cells of a database by threshold, and its SLVT cells by unit
proc vt_mix {odb} {
    ord::clear
    read_db $odb
    set counts [dict create LVT 0 RVT 0 SLVT 0]
    set units {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![llength [lmap mterm [$master getMTerms] {
                expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
            error "$odb: threshold of [$master getName] ([$inst getName]) is unknown"
        }
        set vt [dict get {SL SLVT L LVT R RVT} $suffix]
        dict incr counts $vt
        if {$vt eq "SLVT"} {
            dict incr units [unit_of $inst]
        }
    }
    list $counts $units
}
set database_before [dict get [dict get $before [lindex $modes 0],[lindex $corners 0]] database]
set database_after [dict get [dict get $after [lindex $modes 0],[lindex $corners 0]] database]
lassign [vt_mix $database_before] mix_before units_before
lassign [vt_mix $database_after] mix_after units_after
set cells_before [tcl::mathop::+ {*}[dict values $mix_before]]
set cells_after [tcl::mathop::+ {*}[dict values $mix_after]]
if {!$cells_after} {
    error "no standard cells in $database_after"
}
set slvt_pct [expr {100.0 * [dict get $mix_after SLVT] / $cells_after}]

proc smallest {values} {
    if {![llength $values]} {
        return none
    }
    format %.3f [tcl::mathfunc::min {*}$values]
}

set report [open $::env(VT_REPORT) w]
puts $report "Vt swap of $database_before"
puts $report "result $database_after"
puts $report "setup margin $setup_margin ps at every corner, hold margin $hold_margin ps, stage $seconds s"

# swaps by kind
puts $report ""
set format "%-8s %10s %11s %8s %11s"
puts $report [format $format kind "cells" candidates swapped "taken back"]
dict for {kind counts} $kinds {
    set swapped [llength [lmap item [dict values $swaps] {expr {[lindex $item 0] eq $kind ? 1 : [continue]}}]]
    set taken_back [llength [lmap item [dict values $backs] {expr {$item eq $kind ? 1 : [continue]}}]]
    puts $report [format $format $kind {*}$counts $swapped $taken_back]
}
dict for {reason count} $kept {
    puts $report "kept: $count cells, $reason"
}

# swaps by threshold
puts $report ""
puts $report [format "%-6s %-6s %8s" from to cells]
foreach move {{SLVT LVT} {SLVT RVT} {LVT RVT}} {
    puts $report [format "%-6s %-6s %8d" {*}$move [expr {[dict exists $moves $move] ? [dict get $moves $move] : 0}]]
}

# standard cells by threshold, before and after
puts $report ""
set format "%-9s %12s %9s %12s %9s"
puts $report [format $format threshold "cells before" "share %" "cells after" "share %"]
foreach vt {LVT RVT SLVT} {
    puts $report [format $format $vt [dict get $mix_before $vt] [format %.2f [expr {100.0 * [dict get $mix_before $vt] / $cells_before}]] \
        [dict get $mix_after $vt] [format %.2f [expr {100.0 * [dict get $mix_after $vt] / $cells_after}]]]
}
puts $report [format $format all $cells_before 100.00 $cells_after 100.00]

# SLVT cells by unit, most after the swap first
puts $report ""
set format "%-40s %12s %12s"
puts $report [format $format unit "SLVT before" "SLVT after"]
set unit_rows {}
foreach unit [lsort -unique [concat [dict keys $units_before] [dict keys $units_after]]] {
    lappend unit_rows [list $unit [expr {[dict exists $units_before $unit] ? [dict get $units_before $unit] : 0}] \
        [expr {[dict exists $units_after $unit] ? [dict get $units_after $unit] : 0}]]
}
foreach row [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 $unit_rows]] {
    puts $report [format $format {*}$row]
}

# leakage and power
puts $report ""
puts $report "standard-cell power by corner, functional mode at default activity (mW)"
set format "%-6s %16s %16s %9s %16s %16s %9s"
puts $report [format $format corner "leakage before" "leakage after" "change %" "total before" "total after" "change %"]
foreach corner $corners {
    set row [list $corner]
    foreach column {2 3} {
        set old [cell_power $power_before $corner $column]
        set new [cell_power $power_after $corner $column]
        lappend row [format %.4f [expr {1e3 * $old}]] [format %.4f [expr {1e3 * $new}]] \
            [format %+.1f [expr {100.0 * ($new - $old) / $old}]]
    }
    puts $report [format $format {*}$row]
}
set old [cell_power $power_before $leakage_corner 2]
set new [cell_power $power_after $leakage_corner 2]
set leakage_cut [expr {100.0 * ($old - $new) / $old}]
set leakage_uw [expr {1e6 * $new}]
set macro_leakage [lindex [dict get $power_after $leakage_corner Macro] 2]
puts $report [format "macro leakage at %s, not swapped: %.4f mW" $leakage_corner [expr {1e3 * $macro_leakage}]]

# worst slack by mode and corner
puts $report ""
puts $report "worst slack by mode and corner (ps)"
set format "%-6s %-6s %12s %12s %12s %12s"
puts $report [format $format mode corner "hold before" "hold after" "setup before" "setup after"]
set violations {}
set changed {}
foreach mode $modes {
    foreach corner $corners {
        set old [dict get $before $mode,$corner]
        set new [dict get $after $mode,$corner]
        foreach side {hold setup latch} {
            if {[dict size [dict get $old $side]] != [dict size [dict get $new $side]]} {
                lappend changed "$mode $corner: [dict size [dict get $old $side]] $side endpoints before, [dict size [dict get $new $side]] after"
            }
        }
        puts $report [format $format $mode $corner [smallest [dict values [dict get $old hold]]] \
            [smallest [dict values [dict get $new hold]]] [smallest [dict values [dict get $old setup]]] \
            [smallest [dict values [dict get $new setup]]]]

        # An endpoint may lose slack down to its margin. One that had less must keep what it had.
        # Setup may drift 1.5 ps below either, as the swap allows.
        foreach {side group margin} [list hold hold $hold_margin setup setup $setup_margin setup latch $setup_margin] {
            dict for {pin values} [dict get $new $group] {
                set slack [lindex $values 0]
                set keep $margin
                if {[dict exists $old $group $pin]} {
                    set had [lindex [dict get $old $group $pin] 0]
                    set keep [expr {min($margin, $had)}]
                    if {$side eq "setup"} {
                        set keep [expr {min($margin, $had - $setup_drift)}]
                    }
                }
                set keep [expr {max($keep, 0.0)}]
                if {$slack < $keep - 0.01} {
                    lappend violations [list $side $mode $corner $pin $slack $keep]
                }
            }
        }
    }
}

puts $report ""
puts $report "endpoints under their margin after the swap"
puts $report [format "%-5s %-6s %-4s %-64s %10s %10s" side mode corner endpoint slack limit]
foreach violation [lsort -real -index 4 $violations] {
    puts $report [format "%-5s %-6s %-4s %-64s %10s %10s" {*}$violation]
}
foreach line $changed {
    puts $report "endpoint count changed: $line"
}
if {![llength $violations] && ![llength $changed]} {
    puts $report "none"
}

puts $report ""
set leakage_met [expr {$leakage_cut > 0.0 && $leakage_uw <= $leakage_max_uw}]
puts $report [format "leakage at %s: %.2f uW, %.1f%% less, %s (at most %.2f uW and less than before)" $leakage_corner \
    $leakage_uw $leakage_cut [expr {$leakage_met ? "met" : "missed"}] $leakage_max_uw]
set slvt_met [expr {$slvt_pct <= $slvt_max_pct}]
puts $report [format "SLVT: %.2f%% of %d standard cells, %s (at most %s%%)" $slvt_pct $cells_after \
    [expr {$slvt_met ? "met" : "missed"}] $slvt_max_pct]
set cells_kept [expr {$cells_before == $cells_after}]
if {!$cells_kept} {
    puts $report "standard cells: $cells_before before, $cells_after after"
}
set holds [llength [lsearch -all -index 0 $violations hold]]
set setups [llength [lsearch -all -index 0 $violations setup]]
if {$holds || $setups || [llength $changed] || !$leakage_met || !$slvt_met || !$cells_kept} {
    set verdict "Vt swap: FAIL, $holds hold and $setups setup endpoints under their margin, [llength $changed] changed endpoint counts, leakage [format %.1f $leakage_cut]% less, SLVT [format %.2f $slvt_pct]% of cells"
    if {!$cells_kept} {
        append verdict ", $cells_before standard cells before and $cells_after after"
    }
} else {
    set verdict "Vt swap: pass, [dict size $swaps] cells slower, no endpoint under its margin in [llength $modes] modes at [llength $corners] corners, leakage at $leakage_corner [format %.1f $leakage_cut]% less, SLVT [format %.2f $slvt_pct]% of cells"
}
puts $report $verdict
close $report
puts $verdict
exit [expr {[string match *FAIL* $verdict] ? 1 : 0}]
