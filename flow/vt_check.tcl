source [file join [file dirname [info script]] eco_read.tcl]

# release 2.0 goal, standard-cell leakage at SS against the hold ECO's database
set leakage_goal_pct 30.0
set leakage_corner SS

set modes $::env(VT_MODES)
set corners $::env(VT_CORNERS)
set before [read_sessions $::env(VT_BEFORE) $modes $corners]
set after [read_sessions $::env(VT_AFTER) $modes $corners]

# listing of the swap
set swaps {}
set backs {}
set kinds {}
set kept {}
set ended 0
set channel [open $::env(VT_SWAPS)]
foreach line [split [string trimright [read $channel] \n] \n] {
    if {[regexp {^swap (\S+) (\S+) (\S+)$} $line -> name kind master]} {
        dict set swaps $name [list $kind $master]
    } elseif {[regexp {^back (\S+) (\S+)$} $line -> name kind]} {
        dict set backs $name $kind
    } elseif {[regexp {^kind (\S+) ([0-9]+) ([0-9]+)$} $line -> kind count candidates]} {
        dict set kinds $kind [list $count $candidates]
    } elseif {[regexp {^kept ([0-9]+) (.*)$} $line -> count reason]} {
        dict set kept $reason $count
    } elseif {[regexp {^end ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$} $line -> lvt candidates swapped taken_back]} {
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

proc smallest {values} {
    if {![llength $values]} {
        return none
    }
    format %.3f [tcl::mathfunc::min {*}$values]
}

set report [open $::env(VT_REPORT) w]
puts $report "Vt swap of [dict get [dict get $before [lindex $modes 0],[lindex $corners 0]] database]"
puts $report "result [dict get [dict get $after [lindex $modes 0],[lindex $corners 0]] database]"
puts $report "setup margin $setup_margin ps at every corner, hold margin $hold_margin ps, stage $seconds s"

# swaps by kind
puts $report ""
set format "%-8s %10s %11s %8s %11s"
puts $report [format $format kind "LVT cells" candidates swapped "taken back"]
dict for {kind counts} $kinds {
    set swapped [llength [lmap item [dict values $swaps] {expr {[lindex $item 0] eq $kind ? 1 : [continue]}}]]
    set taken_back [llength [lmap item [dict values $backs] {expr {$item eq $kind ? 1 : [continue]}}]]
    puts $report [format $format $kind {*}$counts $swapped $taken_back]
}
dict for {reason count} $kept {
    puts $report "kept LVT: $count cells, $reason"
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
        foreach {side group margin} [list hold hold $hold_margin setup setup $setup_margin setup latch $setup_margin] {
            dict for {pin values} [dict get $new $group] {
                set slack [lindex $values 0]
                set keep $margin
                if {[dict exists $old $group $pin]} {
                    set keep [expr {min($margin, [lindex [dict get $old $group $pin] 0])}]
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
set leakage_met [expr {$leakage_cut >= $leakage_goal_pct}]
puts $report [format "leakage at %s: %.1f%% less, %s (at least %.0f%%)" $leakage_corner $leakage_cut \
    [expr {$leakage_met ? "met" : "missed"}] $leakage_goal_pct]
set holds [llength [lsearch -all -index 0 $violations hold]]
set setups [llength [lsearch -all -index 0 $violations setup]]
if {$holds || $setups || [llength $changed] || !$leakage_met} {
    set verdict "Vt swap: FAIL, $holds hold and $setups setup endpoints under their margin, [llength $changed] changed endpoint counts, leakage [format %.1f $leakage_cut]% less"
} else {
    set verdict "Vt swap: pass, [dict size $swaps] cells RVT, no endpoint under its margin in [llength $modes] modes at [llength $corners] corners, leakage at $leakage_corner [format %.1f $leakage_cut]% less"
}
puts $report $verdict
close $report
puts $verdict
exit [expr {[string match *FAIL* $verdict] ? 1 : 0}]
