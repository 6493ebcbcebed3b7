foreach file $::env(TIMING_LIBERTY) {
    read_liberty $file
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The walk's row choice passes three registers: the arbiter's candidate VLs, each walker's useful
# rows and its target row. Each segment below is timed from the clock pin of the register that
# launches it to the functional input of the scan mux ahead of the register that ends it, so that
# a register taken out joins two segments end to end.
set arbiter u_tx_core.u_vl_arbiter
set candidate [get_cells $arbiter.candidate*_DFF_PP0_]
set useful [get_cells $arbiter.u_*_walker.useful_rows*_DFF_PP0_]
set target [get_cells "$arbiter.u_*_walker.target_row*_DFF_PP0_ $arbiter.u_*_walker.target_valid*_DFF_PP0_"]
foreach {name cells} [list candidate $candidate useful_rows $useful target $target] {
    if {[llength $cells] == 0} {
        error "no register of $name in the database"
    }
}

proc data_pins {cells} {
    return [get_pins -of_objects $cells -filter "name == D"]
}

# length of the worst path and the clock-to-output delay of its register, in ps
proc segment {name arguments} {
    with_output_to_variable text {
        report_checks -path_delay max {*}$arguments -format full -digits 1 -fields {input_pins}
    }
    set launch ""
    set output ""
    set previous ""
    set arrival ""
    set start ""
    set end ""
    foreach line [split $text \n] {
        regexp {^Startpoint: (\S+)} $line -> start
        regexp {^Endpoint: (\S+)} $line -> end
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+) \((\S+)\)$} $line -> delay time pin master]} {
            if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && $arrival eq ""} {
                set arrival $time
            }
            continue
        }
        if {$launch ne "" && $output eq ""} {
            set output [expr {$time - $launch}]
        }
        if {$launch eq "" && [regexp {/CLK$} $pin] && $pin ne "" && [string equal -length [string length "$start/"] "$start/" $pin]} {
            set launch $time
        }
        if {$arrival eq "" && [regexp {_scan_mux/A1$} $pin]} {
            set arrival $previous
        }
        set previous $time
    }
    if {$launch eq "" || $output eq "" || $arrival eq "" || $start eq ""} {
        error "segment $name: path report not understood"
    }
    set length [expr {$arrival - $launch}]
    puts [format "segment %-12s %7.1f ps (clock to output %5.1f) from %s to %s" $name $length $output $start $end]
    return [list $length $output $start $end]
}

# Worst of each segment. Joined, a path pays one register's clock-to-output delay, the first
# segment's, so the sum below stands for the registers taken out, although the four worst
# segments need not meet in one register.
set segments [list [segment eligibility [list -to [data_pins $candidate]]] \
    [segment rows [list -from $candidate -to [data_pins $useful]]] \
    [segment target [list -from $useful -to [data_pins $target]]] \
    [segment walk [list -from $target]]]
proc joined {segments} {
    set length [lindex $segments 0 0]
    foreach segment [lrange $segments 1 end] {
        set length [expr {$length + [lindex $segment 0] - [lindex $segment 1]}]
    }
    return $length
}
puts [format "joined worst segments %.1f ps" [joined $segments]]

# One chain that does meet: the worst target segment, the worst rows segment into its start, the
# worst eligibility segment into that one's start and the worst walk segment from its end.
lassign [lindex $segments 2] length output rows_end target_end
set rows [segment chain_rows [list -from $candidate -to [data_pins [get_cells $rows_end]]]]
set chain [list [segment chain_eligibility [list -to [data_pins [get_cells [lindex $rows 2]]]]] $rows \
    [lindex $segments 2] [segment chain_walk [list -from [get_cells $target_end]]]]
puts [format "joined chain %.1f ps" [joined $chain]]
