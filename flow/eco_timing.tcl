foreach file $::env(TIMING_LIBERTY) {
    read_liberty $file
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)

# port budgets follow the built trees, so the parasitics are read first
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# worst slack of every endpoint, in ps
proc endpoint_slacks {side} {
    with_output_to_variable text {
        report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \([^)]*\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        } elseif {$line ne "" && ![regexp {^(min|max)_delay/(hold|setup) group |^\s+Required\s+Actual|^Endpoint\s|^-+$} $line]} {
            error "unparsed line of report_checks: $line"
        }
    }
    return $slacks
}
set hold [endpoint_slacks min]
set setup [endpoint_slacks max]

# Latches take time from the next stage, so their setup slack is listed apart, with the time
# they borrow.
set latches {}
foreach pin [all_registers -level_sensitive -data_pins] {
    set name [get_full_name $pin]
    if {![dict exists $setup $name]} {
        continue
    }
    with_output_to_variable text {
        report_checks -path_delay max -to $pin -format full -digits 3
    }
    set borrow 0.0
    regexp -line {^\s*actual time borrow\s+(\S+)} $text -> borrow
    dict set latches $name [list [dict get $setup $name] $borrow]
    dict unset setup $name
}

set report [open $::env(TIMING_REPORT).part w]
puts $report "session $::env(TIMING_MODE) $::env(TIMING_CORNER)"
puts $report "database $::env(TIMING_ODB)"
puts $report "parasitics $::env(TIMING_SPEF)"
dict for {pin slack} $hold {
    puts $report "hold $pin $slack"
}
dict for {pin slack} $setup {
    puts $report "setup $pin $slack"
}
dict for {pin values} $latches {
    puts $report "latch $pin [join $values]"
}

# Each delay cell is timed here in threes ahead of the worst register input. The middle one of a
# three is driven by its twin and drives its twin, as within a chain, and its delay holds this
# corner's derates. The new nets have no parasitics, which the setup margin of the ECO covers.
# Nothing of the session is written, so the placement and routing warnings of the insertion
# do no harm.
if {[info exists ::env(DELAY_CELLS)] && $::env(DELAY_CELLS) ne ""} {
    set sample ""
    set worst inf
    foreach pin [all_registers -edge_triggered -data_pins] {
        set name [get_full_name $pin]
        if {[dict exists $hold $name] && [dict get $hold $name] < $worst} {
            set worst [dict get $hold $name]
            set sample $pin
        }
    }
    if {$sample eq ""} {
        error "no register input is timed for hold"
    }
    set probes {}
    foreach master $::env(DELAY_CELLS) {
        foreach place {first middle last} {
            set cell [insert_buffer -load_pins $sample -buffer_cell $master -buffer_name delay_probe_ -net_name delay_probe_]
            if {$place eq "middle"} {
                lappend probes $master [get_full_name $cell]
            }
        }
    }
    foreach {master cell} $probes {
        set input [get_pins $cell/A]
        set output [get_pins $cell/Y]
        set early {}
        set late {}
        foreach edge {rise fall} {
            lappend early [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
            lappend late [expr {[get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge]}]
        }
        puts $report [format "stage %s %.3f %.3f" $master [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
}

puts $report "end [dict size $hold] [dict size $setup] [dict size $latches]"
close $report
file rename -force $::env(TIMING_REPORT).part $::env(TIMING_REPORT)
