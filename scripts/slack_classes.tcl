# Setup slack of one mode at the slow corner, by clock, by unit and by class of path, with the
# worst paths broken into stages, wire and cell delay and fanout. It reads a database with its
# extracted parasitics (SPEF) or, before routing, with the placement estimate that the flow's
# repairs use. It is a measurement: it fails only when it cannot measure, never on a slack.

proc give_up {what} {
    puts "slack classes FAIL: $what"
    exit 1
}

foreach name {ODB SDC LIBERTY SLACK_MODE SLACK_REPORT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach name {ODB SDC} {
    if {![file readable $::env($name)]} {
        give_up "$name $::env($name) cannot be read"
    }
}
set mode $::env(SLACK_MODE)
set domains {
    func {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
    shift {test_clk}
}
if {![dict exists $domains $mode]} {
    give_up "unknown mode $mode"
}
set worst_count [expr {[info exists ::env(SLACK_WORST)] ? $::env(SLACK_WORST) : 20}]
set corner [expr {[info exists ::env(SLACK_CORNER)] ? $::env(SLACK_CORNER) : "SS"}]

foreach vt {LVT SLVT RVT} {
    foreach kind {SEQ INVBUF SIMPLE AO OA} {
        if {![llength [lsearch -all -glob $::env(LIBERTY) */asap7sc7p5t_${kind}_${vt}_${corner}_*]]} {
            give_up "no $kind $vt Liberty for corner $corner"
        }
    }
}
foreach library $::env(LIBERTY) {
    if {![regexp "_${corner}_|/fake" $library]} {
        give_up "$library is not of corner $corner"
    }
    read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                give_up "no timing view for $master"
            }
        }
    }
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        give_up "SPEF $::env(SPEF) cannot be read"
    }
    read_spef $::env(SPEF)
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    # the placement estimate of the flow's repairs, with the clock nets' own layer
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach clock [dict get $domains $mode] {
    if {![llength [get_clocks -quiet $clock]]} {
        give_up "clock $clock is not defined by $::env(SDC)"
    }
}

# instance of a pin, or the port's own name
proc owner {pin} {
    set name [get_full_name $pin]
    expr {[string first / $name] < 0 ? $name : [string range $name 0 [string last / $name]-1]}
}

# unit of a pin: its instance's first two levels of hierarchy, or "port"
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set parts [split [owner $pin] .]
    if {[llength $parts] <= 2} {
        return [lindex $parts 0]
    }
    return [join [lrange $parts 0 1] .]
}

proc master_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return ""
    }
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} [owner $pin]]]
    expr {[llength $inst] ? [get_property $inst ref_name] : ""}
}

proc clock_of {path_end side} {
    set clock [get_property $path_end [expr {$side eq "start" ? "startpoint_clock" : "endpoint_clock"}]]
    expr {$clock eq "" ? "none" : [get_name $clock]}
}

# class of a path, in the order of the list below: the first that fits
set class_names {
    "crossbar input" "crossbar output" "lane or other port" "crossing" "clock-gate enable"
    "half cycle to macro drivers" "half cycle from macro drivers" "macro read" "lockup latch"
    "arbiter loop" "register to register"
}
proc class_of {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [expr {[string first / $start_name] < 0}]
    set end_port [expr {[string first / $end_name] < 0}]
    if {$start_port && [string match xbar_* $start_name]} {
        return "crossbar input"
    }
    if {$end_port && [string match xbar_* $end_name]} {
        return "crossbar output"
    }
    if {$start_port || $end_port} {
        return "lane or other port"
    }
    set start_clock [clock_of $path_end start]
    set end_clock [clock_of $path_end end]
    if {$start_clock ne $end_clock} {
        return "crossing"
    }
    set start_master [master_of $start]
    set end_master [master_of $end]
    if {[string match ICG* $end_master]} {
        return "clock-gate enable"
    }
    # falling-edge registers (DFFL, SDFL) drive the buffer and table macros
    if {[regexp {^S?DFFL|^SDFL} $end_master]} {
        return "half cycle to macro drivers"
    }
    if {[regexp {^S?DFFL|^SDFL} $start_master]} {
        return "half cycle from macro drivers"
    }
    if {[string match fake* $start_master]} {
        return "macro read"
    }
    # a lockup latch borrows time, so its path reads exactly zero
    if {[regexp {^D[HL]L} $end_master] || [regexp {^D[HL]L} $start_master]} {
        return "lockup latch"
    }
    if {[string match u_tx_core.u_vl_arbiter* [owner $start]] && [string match u_tx_core.u_vl_arbiter* [owner $end]]} {
        return "arbiter loop"
    }
    return "register to register"
}

set report [open $::env(SLACK_REPORT) w]
puts $report "slack classes: mode $mode at $corner, parasitics $parasitics, [file tail $::env(ODB)], [file tail $::env(SDC)]"
foreach clock [dict get $domains $mode] {
    puts $report "period $clock [format %.1f [get_property [get_clocks $clock] period]]"
}

# every endpoint's worst setup path, flops, latches, macros, clock gates and ports
set many 1000000
set path_ends [find_timing_paths -path_delay max -group_path_count $many -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $path_ends]} {
    give_up "no timed path in $mode"
}

set by_clock {}
set by_class {}
set by_unit {}
set ranked {}
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        continue
    }
    set clock [clock_of $path_end end]
    set class [class_of $path_end]
    set unit [unit_of [get_property $path_end endpoint]]
    foreach {table key} [list by_clock $clock by_class $class by_unit $unit] {
        if {![dict exists [set $table] $key]} {
            dict set $table $key [list $slack 0.0 0 0]
        }
        lassign [dict get [set $table] $key] worst tns endpoints failing
        incr endpoints
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
        if {$slack < $worst} {
            set worst $slack
        }
        dict set $table $key [list $worst $tns $endpoints $failing]
    }
    lappend ranked [list $slack $path_end $class $unit]
}

foreach clock [dict get $domains $mode] {
    if {![dict exists $by_clock $clock]} {
        give_up "clock $clock ends no timed path"
    }
}
foreach {title table} [list clock $by_clock class $by_class unit $by_unit] {
    puts $report "\n# by $title: worst (ps), TNS (ps), endpoints, failing"
    foreach key [lsort [dict keys $table]] {
        lassign [dict get $table $key] worst tns endpoints failing
        puts $report [format "%-6s %-40s %9.1f %11.1f %7d %6d" $title $key $worst $tns $endpoints $failing]
    }
}

# the worst paths, point by point: an output pin of a cell ends a cell's delay, any other point a wire's
puts $report "\n# worst $worst_count paths: slack, class, start, end, stages, cell and wire delay (ps), their shares of the data path, largest fanout"
set rank 0
foreach item [lrange [lsort -real -index 0 $ranked] 0 $worst_count-1] {
    lassign $item slack path_end class unit
    set pins [get_property $path_end points]
    set cell_delay 0.0
    set wire_delay 0.0
    set stages 0
    set fanout_max 0
    set previous ""
    set previous_arrival ""
    set launch ""
    foreach point $pins {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival ne ""} {
            set delta [expr {$arrival - $previous_arrival}]
            set direction [get_property $pin direction]
            if {$direction eq "output" && [string first / [get_full_name $pin]] >= 0} {
                set cell_delay [expr {$cell_delay + $delta}]
                incr stages
            } else {
                set wire_delay [expr {$wire_delay + $delta}]
            }
        } else {
            set launch $arrival
        }
        if {[get_property $pin direction] eq "output" || [string first / [get_full_name $pin]] < 0} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
                if {$fanout > $fanout_max} {
                    set fanout_max $fanout
                }
            }
        }
        set previous_arrival $arrival
    }
    set total [expr {$cell_delay + $wire_delay}]
    set cell_share [expr {$total > 0 ? 100.0 * $cell_delay / $total : 0.0}]
    puts $report [format "path %2d %8.1f  %-28s %s -> %s  stages %d  cell %.1f (%.0f%%)  wire %.1f (%.0f%%)  fanout %d" \
        [incr rank] $slack "\"$class\"" [owner [get_property $path_end startpoint]] [owner [get_property $path_end endpoint]] \
        $stages $cell_delay $cell_share $wire_delay [expr {100.0 - $cell_share}] $fanout_max]
}
# The crossbar ports' budget inside the block: the period less the outside delay, the
# uncertainty, the capture's setup time and the gap between the launch clock (the reference
# register's late arrival) and the capture register's early clock, which has no common path.
if {$mode eq "func"} {
    puts $report "\n# crossbar port budgets of the worst path each way: launch clock, capture clock, gap, setup, outside delay, budget inside, used, slack (ps)"
    foreach {side from to} [list input [get_ports xbar_* -filter "direction == input"] {} \
            output {} [get_ports xbar_* -filter "direction == output"]] {
        set arguments [list -path_delay max -digits 2]
        if {$side eq "input"} {
            lappend arguments -from $from
        } else {
            lappend arguments -to $to
        }
        with_output_to_variable text {report_checks {*}$arguments}
        set latencies [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
        set external [regexp -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(input|output) external delay} $text]
        set setup [regexp -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text]
        set slack [regexp -inline {(-?[0-9.]+)\s+slack} $text]
        if {[llength $latencies] < 2 || ![llength $external] || ![llength $slack]} {
            give_up "the worst crossbar $side path's report cannot be read"
        }
        set launch [lindex $latencies 1]
        set capture [lindex $latencies 3]
        set outside [expr {abs([lindex $external 1])}]
        set setup_time [expr {[llength $setup] ? -[lindex $setup 1] : 0.0}]
        set period [get_property [get_clocks core_clk] period]
        set gap [expr {$launch - $capture}]
        set budget [expr {$period - $outside - 30.0 - $setup_time - $gap}]
        puts $report [format "budget %-6s launch %.1f capture %.1f gap %.1f setup %.1f outside %.1f inside %.1f used %.1f slack %.1f" \
            $side $launch $capture $gap $setup_time $outside $budget [expr {$budget - [lindex $slack 1]}] [lindex $slack 1]]
    }
}

close $report
puts "slack classes: [llength $ranked] endpoints of $mode in $::env(SLACK_REPORT)"
exit 0
