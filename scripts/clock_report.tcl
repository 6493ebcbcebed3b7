set skew_limit 80.0
set domains {
    func {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
    shift {test_clk}
}
set groups {{port and mux} {delay line} trunk levels leaf}

proc give_up {what} {
    puts "clock FAIL: $what"
    exit 1
}

set insertion_limit 315.0
if {[info exists ::env(INSERTION_MAX_PS)] && $::env(INSERTION_MAX_PS) ne ""} {
    set insertion_limit $::env(INSERTION_MAX_PS)
}
if {![string is double -strict $insertion_limit] || $insertion_limit <= 0} {
    give_up "INSERTION_MAX_PS is '$insertion_limit', not a positive number"
}

foreach name {ODB LIB_DIR FUNC_SDC SHIFT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach name {ODB FUNC_SDC SHIFT_SDC} {
    if {![file readable $::env($name)]} {
        give_up "$name $::env($name) cannot be read"
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && ![file readable $::env(SPEF)]} {
    give_up "SPEF $::env(SPEF) cannot be read"
}

# each mode and corner in a session of its own, gathered into one table
if {![info exists ::env(CLOCK_MODE)]} {
    set tool [expr {[info exists ::env(PNR_EXE)] && $::env(PNR_EXE) ne "" ? $::env(PNR_EXE) : [info nameofexecutable]}]
    set threads [expr {[info exists ::env(CHECK_THREADS)] && $::env(CHECK_THREADS) ne "" ? $::env(CHECK_THREADS) : 4}]
    set rows {}
    set macro_rows {}
    set paths {}
    set stages {}
    set missed 0
    set broken 0
    foreach mode [dict keys $domains] {
        foreach corner {SS TT FF} {
            set ::env(CLOCK_MODE) $mode
            set ::env(CLOCK_CORNER) $corner
            set status [catch {exec $tool -no_init -threads $threads -exit [info script] 2>@1} output]
            set found 0
            set promised -1
            set traced 0
            foreach line [split $output \n] {
                if {[regexp {^row (.*)$} $line -> row]} {
                    lappend rows $row
                    incr found
                    if {[lindex $row end] ne "met"} {
                        incr missed
                    }
                } elseif {[regexp {^macros (.*)$} $line -> row]} {
                    lappend macro_rows $row
                } elseif {[regexp {^path (.*)$} $line -> row]} {
                    lappend paths $row
                    incr traced
                } elseif {[regexp {^stage (.*)$} $line -> row]} {
                    lappend stages $row
                } elseif {[regexp {^figures ([0-9]+)$} $line -> count]} {
                    set promised $count
                } elseif {[regexp {^(clock FAIL|parasitics|sinks)} $line]} {
                    puts "$mode $corner: $line"
                }
            }
            set expected [llength [dict get $domains $mode]]
            if {$status || $found != $promised || $found < 2 * $expected || $traced != $expected} {
                puts "clock FAIL: $mode at $corner gave $found figures and $traced paths for $expected domains (exit status $status)"
                foreach line [lrange [split $output \n] end-10 end] {
                    puts "    $line"
                }
                incr broken
            }
        }
    }
    unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)

    puts ""
    set format "%-6s %-9s %-6s %-11s %9s %9s  %s"
    puts [format $format mode domain corner figure "value ps" "limit ps" verdict]
    foreach row $rows {
        puts [format $format {*}$row]
    }

    puts ""
    puts "macro clock pins against the flops of their tree (ps)"
    set format "%-6s %-9s %-6s %5s %10s %10s %10s %10s"
    puts [format $format mode domain corner pins "macro min" "macro max" "flop min" "flop max"]
    foreach row $macro_rows {
        puts [format $format {*}$row]
    }

    # group sums of cell and wire delay on each worst path
    puts ""
    puts "latest sink's path from the clock port, cell and wire delay by stage (ps)"
    set format "%-6s %-9s %-6s %9s %13s %11s %12s %12s %10s"
    puts [format $format mode domain corner insertion "port and mux" "delay line" trunk levels leaf]
    foreach path $paths {
        lassign $path mode domain corner arrival sink kind
        set sums {}
        set cells {}
        foreach group $groups {
            dict set sums $group 0.0
            dict set cells $group 0
        }
        foreach stage $stages {
            lassign $stage key group name master delay wire
            if {$key ne [list $mode $domain $corner]} {
                continue
            }
            set group [regsub {^level [0-9]+$} $group levels]
            dict set sums $group [expr {[dict get $sums $group] + $delay + $wire}]
            if {$master ne "port" && $master ne "sink"} {
                dict incr cells $group
            }
        }
        set values {}
        foreach group $groups {
            lappend values [format "%.1f (%d)" [dict get $sums $group] [dict get $cells $group]]
        }
        puts [format $format $mode $domain $corner $arrival {*}$values]
    }
    puts "cells of each stage in parentheses; a stage holds the wire into each of its cells, and the leaf also the wire to the sink"

    foreach path $paths {
        lassign $path mode domain corner arrival sink kind
        puts ""
        puts "$mode $domain $corner: $sink ($kind) at $arrival ps"
        set format "    %-12s %-58s %-18s %8s %8s %9s"
        puts [format $format stage cell master "cell ps" "wire ps" "at ps"]
        foreach stage $stages {
            lassign $stage key group name master delay wire at
            if {$key eq [list $mode $domain $corner]} {
                puts [format $format $group $name $master [format %.1f $delay] [format %.1f $wire] [format %.1f $at]]
            }
        }
    }

    puts ""
    if {$broken || $missed} {
        puts "clock report: FAIL, $missed figures over their limit, $broken sessions without a full result"
        exit 1
    }
    puts "clock report: [llength $rows] figures, all within skew $skew_limit ps and insertion $insertion_limit ps"
    exit 0
}

# one mode at one corner
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {![dict exists $domains $mode]} {
    give_up "unknown mode $mode"
}

set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_2*]]
        if {![llength $files]} {
            give_up "no $kind $vt Liberty for corner $corner in $::env(LIB_DIR)"
        }
        lappend libraries [lindex $files 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    lappend libraries $::env(LIB_DIR)/$macro.lib
}
foreach library $libraries {
    if {![file readable $library]} {
        give_up "$library cannot be read"
    }
    read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

# every cell with signal pins needs a timing view
set unlinked {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        set physical 1
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set physical 0
            }
        }
        if {!$physical} {
            lappend unlinked $master
        }
    }
}
if {[llength $unlinked]} {
    give_up "no timing view at $corner for [join $unlinked {, }]"
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics: extracted, $::env(SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
        puts "parasitics: estimated from the placement"
    } else {
        puts "parasitics: estimated from the global routes"
    }
}

# clock gates and other cells that pass the clock on are no sinks
proc passes_clock {inst} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

proc driven_by_tree {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[regexp {^(BUF|INV|CKINV|HB)} [get_property [get_property $driver instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

# late arrival of the rising source edge at a pin, as {r value f value}, "---" where none
proc late_arrivals {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach line [split $text \n] {
        if {[regexp "^\\s*\\($clock \\^\\) r \\S+:(\\S+) f \\S+:(\\S+)" $line -> rise fall]} {
            return [list r $rise f $fall]
        }
    }
    return {r --- f ---}
}

proc flip {transition} {
    return [expr {$transition eq "r" ? "f" : "r"}]
}

# pins from the clock port to a sink, each with the transition that reaches the sink's latest one
proc clock_path {sink transition clock} {
    set pins [list [list $sink $transition]]
    set pin $sink
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set port [get_ports -quiet -of_objects $net]
            if {[llength $port] != 1} {
                give_up "the clock path to [get_full_name $sink] stops at net [get_full_name $net]"
            }
            return [linsert $pins 0 [list $port $transition]]
        }
        set pins [linsert $pins 0 [list $driver $transition]]
        set best ""
        foreach input [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input"] {
            if {$clock ni [lmap reached [get_property $input clocks] {get_name $reached}]} {
                continue
            }
            set senses [lsort -unique [lmap edge [get_timing_edges -from $input -to $driver] {get_property $edge sense}]]
            if {$senses eq "positive_unate"} {
                set candidates [list $transition]
            } elseif {$senses eq "negative_unate"} {
                set candidates [list [flip $transition]]
            } else {
                set candidates {r f}
            }
            set arrivals [late_arrivals $input $clock]
            foreach candidate $candidates {
                set value [dict get $arrivals $candidate]
                if {[string is double -strict $value] && ($best eq "" || $value > [lindex $best 2])} {
                    set best [list $input $candidate $value]
                }
            }
        }
        if {$best eq ""} {
            give_up "[get_full_name [get_property $driver instance]] passes $clock on with no clock at its inputs"
        }
        lassign $best pin transition
        set pins [linsert $pins 0 [list $pin $transition]]
        if {[llength $pins] > 400} {
            give_up "the clock path to [get_full_name $sink] does not reach a port"
        }
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

set figures 0
foreach domain [dict get $domains $mode] {
    set clock [get_clocks -quiet $domain]
    if {![llength $clock]} {
        give_up "clock $domain is not defined in mode $mode"
    }
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![passes_clock [get_property $pin instance]]} {
            lappend sinks $pin
        }
    }
    foreach macro $macros {
        foreach pin [get_pins -quiet -of_objects [get_cells $macro] -filter "direction == input"] {
            if {$domain in [lmap reached [get_property $pin clocks] {get_name $reached}] && $pin ni $sinks} {
                lappend sinks $pin
            }
        }
    }
    if {![llength $sinks]} {
        give_up "clock $domain reaches no register in mode $mode"
    }

    # latest arrival of the rising source edge, whichever way the pin switches
    set latest {}
    set flop_arrivals {}
    set macro_arrivals {}
    set buffered 0
    foreach pin $sinks {
        set arrival ""
        dict for {transition value} [late_arrivals $pin $domain] {
            if {[string is double -strict $value] && ($arrival eq "" || $value > $arrival)} {
                set arrival $value
                set latest_transition $transition
            }
        }
        if {$arrival eq ""} {
            give_up "no arrival of $domain at [get_full_name $pin] in mode $mode"
        }
        lappend latest [list $arrival [get_full_name $pin] $pin $latest_transition]
        incr buffered [driven_by_tree $pin]
        if {[get_full_name [get_property $pin instance]] in $macros} {
            lappend macro_arrivals $arrival
        } else {
            lappend flop_arrivals $arrival
        }
    }
    if {!$buffered} {
        give_up "clock $domain has no tree: no sink is driven by a clock buffer"
    }
    set latest [lsort -real -index 0 $latest]
    lassign [lindex $latest 0] earliest earliest_name
    lassign [lindex $latest end] insertion latest_name latest_pin latest_transition
    set skew [expr {$insertion - $earliest}]
    puts "sinks: $domain [llength $sinks] clock pins, [llength $macro_arrivals] of them on macros, earliest $earliest_name, latest $latest_name"
    set checked [list skew $skew $skew_limit insertion $insertion $insertion_limit]

    # macros must stay within the skew limit of every flop of their tree
    if {[llength $macro_arrivals] && [llength $flop_arrivals]} {
        set macro_min [tcl::mathfunc::min {*}$macro_arrivals]
        set macro_max [tcl::mathfunc::max {*}$macro_arrivals]
        set flop_min [tcl::mathfunc::min {*}$flop_arrivals]
        set flop_max [tcl::mathfunc::max {*}$flop_arrivals]
        puts "macros [list $mode $domain $corner [llength $macro_arrivals] [format %.1f $macro_min] \
            [format %.1f $macro_max] [format %.1f $flop_min] [format %.1f $flop_max]]"
        lappend checked {macro skew} [expr {max($macro_max - $flop_min, $flop_max - $macro_min)}] $skew_limit
    }
    foreach {figure value limit} $checked {
        set verdict [expr {$value <= $limit ? "met" : "missed"}]
        puts "row [list $mode $domain $corner $figure [format %.1f $value] [format %.0f $limit] $verdict]"
        incr figures
    }

    # stages of the latest sink's path: the port, its buffers and the test clock mux, the delay
    # line of the shift mode, the trunk of single buffers, the tree levels and the leaf driver
    set pins [clock_path $latest_pin $latest_transition $domain]
    set arrivals {}
    foreach entry $pins {
        lassign $entry pin transition
        set value [dict get [late_arrivals $pin $domain] $transition]
        if {![string is double -strict $value]} {
            give_up "no arrival of $domain at [get_full_name $pin] on the path to $latest_name"
        }
        lappend arrivals $value
    }
    set key [list $mode $domain $corner]
    set kind [expr {[get_full_name [get_property $latest_pin instance]] in $macros ? "macro" : "flop"}]
    puts "path [list $mode $domain $corner [format %.1f $insertion] $latest_name $kind]"
    set port [lindex $pins 0 0]
    puts "stage [list $key {port and mux} [get_full_name $port] port [lindex $arrivals 0] 0.0 [lindex $arrivals 0]]"
    set cells [expr {([llength $pins] - 2) / 2}]
    set group {port and mux}
    set level 0
    for {set index 0} {$index < $cells} {incr index} {
        set input [lindex $pins [expr {2 * $index + 1}] 0]
        set instance [get_property $input instance]
        set name [get_full_name $instance]
        set wire [expr {[lindex $arrivals [expr {2 * $index + 1}]] - [lindex $arrivals [expr {2 * $index}]]}]
        set delay [expr {[lindex $arrivals [expr {2 * $index + 2}]] - [lindex $arrivals [expr {2 * $index + 1}]]}]
        set master [regsub {_ASAP7_75t_[A-Z]+$} [get_property $instance ref_name] {}]
        set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == input"]]
        if {[string match u_*_clock_mux.* $name]} {
            set group {port and mux}
            set after_mux 1
        } elseif {[string match test_clock_delay_* $name]} {
            set group {delay line}
        } elseif {![info exists after_mux]} {
            set group {port and mux}
        } elseif {$index == $cells - 1} {
            set group leaf
        } elseif {$group in {{port and mux} trunk} && $loads == 1 && [string match BUF* $master]} {
            set group trunk
        } else {
            set group "level [incr level]"
        }
        puts "stage [list $key $group $name $master [format %.1f $delay] [format %.1f $wire] [lindex $arrivals [expr {2 * $index + 2}]]]"
    }
    unset -nocomplain after_mux
    set wire [expr {[lindex $arrivals end] - [lindex $arrivals end-1]}]
    puts "stage [list $key leaf $latest_name sink 0.0 [format %.1f $wire] [lindex $arrivals end]]"
    if {abs([lindex $arrivals end] - $insertion) > 0.05} {
        give_up "the path to $latest_name adds up to [lindex $arrivals end] ps, not its arrival $insertion ps"
    }
}
puts "figures $figures"
exit 0
