# stand-alone sdc of one mode at one corner, with the port delays resolved on the routed block
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_db $::env(BLOCK_ODB)
read_spef $::env(BLOCK_SPEF)

# recording
# Each constraint command that the mode's file calls is kept with its line and its objects as names, then run as
# usual. The commands that at_mean_arrival runs itself (its propagated clocks) are not kept.
set mode_sdc [file normalize $::env(MODE_SDC)]
set recorded {}
set clock_port {}

# names in braces where they need them, for get_ports and the like
proc name_list {names} {
    if {[llength $names] == 1 && [regexp {^[\w/.*]+$} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    if {[regexp {[\s{}\\"]} [join $names ""]]} {
        return [list $names]
    }
    return "{[join $names]}"
}

proc object_text {word} {
    set types [lsort -unique [lmap object $word {
        expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] ? $type : ""}
    }]]
    if {[llength $word] == 0 || [llength $types] != 1 || [lindex $types 0] eq ""} {
        return [list $word]
    }
    switch [lindex $types 0] {
        Port {
            set buses {}
            set names {}
            foreach port $word {
                set name [get_full_name $port]
                if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
                    dict lappend buses $bus $name
                } else {
                    lappend names $name
                }
            }
            dict for {bus bits} $buses {
                if {[llength $bits] == [llength [get_ports "$bus\[*\]"]]} {
                    lappend names "$bus\[*\]"
                } else {
                    lappend names {*}$bits
                }
            }
            return "\[get_ports [name_list [lsort -dictionary $names]]\]"
        }
        Clock {
            return "\[get_clocks [name_list [lmap clock $word { clock_name [get_name $clock] }]]\]"
        }
        Pin {
            return "\[get_pins [name_list [lmap pin $word { get_full_name $pin }]]\]"
        }
        Instance {
            return "\[get_cells [name_list [lmap cell $word { get_full_name $cell }]]\]"
        }
        Net {
            return "\[get_nets [name_list [lmap net $word { get_full_name $net }]]\]"
        }
        LibertyCell {
            return "\[get_lib_cells [name_list [lmap cell $word { string cat */ [get_name $cell] }]]\]"
        }
    }
    error "constraint argument of type $types can't be written as names"
}

# clocks take the name of the port they enter by
proc clock_name {name} {
    if {[dict exists $::clock_port $name]} {
        return [dict get $::clock_port $name]
    }
    return $name
}

proc record {command arguments} {
    set caller [info frame -2]
    if {[dict get $caller type] ne "source" || [file normalize [dict get $caller file]] ne $::mode_sdc} {
        return
    }
    if {$command eq "create_clock"} {
        set at [lsearch -exact $arguments -name]
        set name [expr {$at >= 0 ? [lindex $arguments $at+1] : ""}]
        set ports [lindex $arguments end]
        if {[llength $ports] == 1 && [sta::object_type $ports] eq "Port"} {
            if {$name eq ""} {
                set name [get_full_name $ports]
            }
            dict set ::clock_port $name [get_full_name $ports]
        }
    }
    set reference ""
    set clock ""
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word eq "-reference_pin"} {
            incr index
            set reference [lindex $arguments $index]
        } elseif {$word in {-clock -name}} {
            incr index
            set clock [lindex $arguments $index]
            lappend words $word [clock_name $clock]
        } else {
            lappend words [object_text $word]
        }
    }
    lappend ::recorded [list [dict get $caller line] $command $words $reference $clock]
}

set constraint_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_clock_gating_check set_sense set_case_analysis
    set_logic_zero set_logic_one set_logic_dc set_timing_derate set_driving_cell set_drive set_input_transition
    set_load set_fanout_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_data_check set_max_transition set_max_capacitance
    set_max_fanout set_max_time_borrow set_min_pulse_width group_path set_operating_conditions
    set_wire_load_model set_wire_load_mode set_ideal_network set_ideal_latency set_ideal_transition
}
set constraint_commands [lmap command $constraint_commands {
    expr {[llength [info commands $command]] ? $command : [continue]}
}]
foreach command $constraint_commands {
    rename $command ::recorded_$command
    proc $command {args} "record $command \$args\ntailcall ::recorded_$command {*}\$args"
}

set ::clock_tree_built 1
source $mode_sdc

foreach command $constraint_commands {
    rename $command {}
    rename ::recorded_$command $command
}

# clock arrival at a reference pin, early and late, for the edge that the delay counts from
proc reference_arrival {clock pin edge} {
    set mark [expr {$edge eq "fall" ? "v" : "^"}]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) ([v^])\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> name found early late]
                && $name eq $clock && $found eq $mark} {
            return [list $early $late]
        }
    }
    error "no upright arrival of $clock at [get_full_name $pin] in:\n$text"
}

# port delays against the reference pin's arrival as numbers
# An input's arrival counts from the late arrival for setup and the early one for hold, and an output's
# required time the other way round, as the timer does with -reference_pin.
proc resolved_delays {command words reference clock} {
    set edge [expr {"-clock_fall" in $words ? "fall" : "rise"}]
    lassign [reference_arrival $clock $reference $edge] early late
    set sides {}
    foreach side {-max -min} {
        if {$side in $words} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set base [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
    set delay_index [lsearch -regexp $base {^-?[0-9.]+(e-?[0-9]+)?$}]
    set delay [lindex $base $delay_index]
    set lines {}
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set offset [expr {$side eq "-max" ? $late : $early}]
        } else {
            set offset [expr {$side eq "-max" ? -$early : -$late}]
        }
        set value [format %.3f [expr {$delay + $offset}]]
        lappend lines [join [list $command {*}[lreplace $base $delay_index $delay_index $side $value]]]
    }
    return $lines
}

# comment lines of the mode's file, by line number
set channel [open $mode_sdc]
set source_lines [split [read $channel] \n]
close $channel
proc comments_between {first last} {
    set lines {}
    for {set number $first} {$number < $last} {incr number} {
        set text [string trim [lindex $::source_lines [expr {$number - 1}]]]
        if {[string match #* $text]} {
            lappend lines $text
        }
    }
    return $lines
}
proc comments_above {line} {
    set lines {}
    for {set number [expr {$line - 1}]} {$number > 0} {incr number -1} {
        set text [string trim [lindex $::source_lines [expr {$number - 1}]]]
        if {![string match #* $text]} {
            break
        }
        set lines [linsert $lines 0 $text]
    }
    return $lines
}

# writing
set out [open $::env(OUT_SDC) w]
set grade [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : "fast"}]
set period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 800}]
puts $out "# $::env(VIEW_MODE) mode of wezen_ll at the [string toupper $::env(VIEW_CORNER)] corner, $grade grade (core_clk $period ps in the functional mode), with port delays resolved on the routed block"
puts $out "set_units -time ps -capacitance fF"
set cursor 0
set propagated 0
set noted {}
foreach entry $recorded {
    lassign $entry line command words reference clock
    if {$line > $cursor} {
        set comments [comments_between [expr {$cursor + 1}] $line]
        set cursor $line
    } else {
        set comments [comments_above $line]
    }
    if {!$propagated && $command ni {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups}} {
        puts $out "\n# clock trees\n# the trees are built, so their latency is timed\nset_propagated_clock \[all_clocks\]"
        set propagated 1
    }
    if {[llength $comments]} {
        puts $out ""
        puts $out [join $comments \n]
    }
    if {$reference eq ""} {
        puts $out [join [list $command {*}$words]]
        continue
    }
    set pin_name [get_full_name $reference]
    if {![dict exists $noted $clock $pin_name]} {
        lassign [reference_arrival $clock $reference rise] early late
        puts $out "# [clock_name $clock] reaches $pin_name, the register nearest its mean arrival,\n# at [format %.1f $early] ps early and [format %.1f $late] ps late"
        dict set noted $clock $pin_name 1
    }
    puts $out [join [resolved_delays $command $words $reference $clock] \n]
}
close $out
