source [file join [file dirname [info script]] eco_read.tcl]

set modes $::env(ECO_MODES)
set corners $::env(ECO_CORNERS)
set before [read_sessions $::env(ECO_BEFORE) $modes $corners]
set after [read_sessions $::env(ECO_AFTER) $modes $corners]

# fixes of the ECO
set fixes {}
set refused {}
set channel [open $::env(ECO_FIXES)]
set ended 0
foreach line [split [string trimright [read $channel] \n] \n] {
    if {[regexp {^fix (\S+) (\S+) ([0-9]+) (\S+) (\S+) (\S+)$} $line -> pin master count area delay cells]} {
        dict set fixes $pin [list $master $count $area $delay [split $cells ,]]
    } elseif {[regexp {^refused (\S+) (.*)$} $line -> pin reason]} {
        dict set refused $pin $reason
    } elseif {[regexp {^end ([0-9]+) ([0-9]+)$} $line -> fixed unfixed]} {
        set ended [expr {$fixed == [dict size $fixes] && $unfixed == [dict size $refused]}]
    } elseif {![regexp {^margin (\S+) (\S+)$} $line -> hold_margin setup_margin]} {
        error "$::env(ECO_FIXES): line not understood: $line"
    }
}
close $channel
if {!$ended || ![info exists hold_margin]} {
    error "$::env(ECO_FIXES) is incomplete"
}

# worst slack of a pin over all sessions, with its mode and corner
proc worst {sessions side pin} {
    set result {inf - -}
    dict for {key session} $sessions {
        if {[dict exists $session $side $pin] && [dict get $session $side $pin] < [lindex $result 0]} {
            set result [list [dict get $session $side $pin] [dict get $session mode] [dict get $session corner]]
        }
    }
    return $result
}

proc smallest {values} {
    if {![llength $values]} {
        return none
    }
    format %.3f [tcl::mathfunc::min {*}$values]
}

proc count_below {values limit} {
    set count 0
    foreach value $values {
        if {$value < $limit} {
            incr count
        }
    }
    return $count
}

set report [open $::env(ECO_REPORT) w]
set area [tcl::mathop::+ 0.0 {*}[lmap fix [dict values $fixes] {lindex $fix 2}]]
set count [tcl::mathop::+ 0 {*}[lmap fix [dict values $fixes] {lindex $fix 1}]]
puts $report "hold ECO of [dict get [dict get $before [lindex $modes 0],[lindex $corners 0]] database]"
puts $report "result [dict get [dict get $after [lindex $modes 0],[lindex $corners 0]] database]"
puts $report "hold margin $hold_margin ps, setup margin $setup_margin ps"
puts $report [format "endpoints under the margin: %d, padded: %d, refused: %d" \
    [expr {[dict size $fixes] + [dict size $refused]}] [dict size $fixes] [dict size $refused]]
set masters {}
dict for {pin fix} $fixes {
    dict incr masters [lindex $fix 0] [lindex $fix 1]
}
puts $report [format "delay cells: %d of %.3f um2" $count $area]
dict for {master number} $masters {
    puts $report "  $number $master"
}

# worst slack by mode and corner
puts $report ""
set format "%-6s %-6s %12s %12s %12s %12s %8s %8s"
puts $report "worst slack by mode and corner (ps)"
puts $report [format $format mode corner "hold before" "hold after" "setup before" "setup after" "under" "under"]
puts $report [format $format "" "" "" "" "" "" "before" "after"]
set violations {}
set changed {}
foreach mode $modes {
    foreach corner $corners {
        set old [dict get $before $mode,$corner]
        set new [dict get $after $mode,$corner]
        foreach side {hold setup latch} {
            if {[dict size [dict get $old $side]] != [dict size [dict get $new $side]]} {
                lappend changed "$mode $corner: [dict size [dict get $old $side]] $side endpoints before the ECO, [dict size [dict get $new $side]] after"
            }
        }
        set under_before [count_below [dict values [dict get $old hold]] $hold_margin]
        set under_after [count_below [dict values [dict get $new hold]] $hold_margin]
        puts $report [format $format $mode $corner [smallest [dict values [dict get $old hold]]] \
            [smallest [dict values [dict get $new hold]]] [smallest [dict values [dict get $old setup]]] \
            [smallest [dict values [dict get $new setup]]] $under_before $under_after]
        dict for {pin slack} [dict get $new hold] {
            if {$slack < 0} {
                lappend violations [list hold $mode $corner $pin $slack]
            }
        }
        dict for {pin slack} [dict get $new setup] {
            if {$slack < 0} {
                lappend violations [list setup $mode $corner $pin $slack]
            }
        }
        dict for {pin values} [dict get $new latch] {
            if {[lindex $values 0] < 0} {
                lappend violations [list setup $mode $corner $pin [lindex $values 0]]
            }
        }
    }
}

# padded endpoints
puts $report ""
puts $report "padded endpoints, worst hold slack over every mode and corner (ps)"
set format "%-64s %-24s %20s %20s"
puts $report [format $format endpoint cells before after]
dict for {pin fix} $fixes {
    lassign $fix master number
    puts $report [format $format $pin "$number $master" [join [worst $before hold $pin]] [join [worst $after hold $pin]]]
}
if {![dict size $fixes]} {
    puts $report "none"
}
puts $report ""
puts $report "refused endpoints"
dict for {pin reason} $refused {
    puts $report [format "%-64s %20s  %s" $pin [join [worst $after hold $pin]] $reason]
}
if {![dict size $refused]} {
    puts $report "none"
}

# Latches pass time to the next stage, so borrowing is listed here and is no violation.
puts $report ""
puts $report "latch borrowing after the ECO at SS (ps)"
set format "%-6s %-32s %10s %10s"
puts $report [format $format mode latch slack borrowed]
set borrowing 0
foreach mode $modes {
    dict for {pin values} [dict get [dict get $after $mode,SS] latch] {
        lassign $values slack borrow
        if {$borrow > 0} {
            puts $report [format $format $mode $pin $slack $borrow]
            incr borrowing
        }
    }
}
if {!$borrowing} {
    puts $report "none"
}

puts $report ""
puts $report "violations after the ECO"
foreach violation [lsort -real -index 4 $violations] {
    puts $report [format "%-5s %-6s %-4s %-64s %10s" {*}$violation]
}
foreach line $changed {
    puts $report "endpoint count changed: $line"
}
if {![llength $violations] && ![llength $changed]} {
    puts $report "none"
}
set holds [llength [lsearch -all -index 0 $violations hold]]
set setups [llength [lsearch -all -index 0 $violations setup]]
if {$holds || $setups || [llength $changed]} {
    set verdict "hold ECO: FAIL, $holds hold and $setups setup violations, [llength $changed] changed endpoint counts"
} else {
    set verdict "hold ECO: pass, no hold or setup violation in [llength $modes] modes at [llength $corners] corners"
}
puts $report ""
puts $report $verdict
close $report
puts $verdict
exit [expr {[string match *FAIL* $verdict] ? 1 : 0}]
