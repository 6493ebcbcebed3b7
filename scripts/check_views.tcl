# port timing of the block, flat or through its timing model, against another run at the same corner
# and, given a lef, the abstract against the routed block

if {[info exists ::env(LEF)]} {
    read_db $::env(BLOCK_ODB)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax] - [$die xMin]) / $units}]
    set height [expr {double([$die yMax] - [$die yMin]) / $units}]
    set top_layer $::env(TOP_LAYER)
    set order [lmap layer [[ord::get_db_tech] getLayers] { $layer getName }]
    set top_index [lsearch -exact $order $top_layer]
    set allowed [lmap layer [lrange [[ord::get_db_tech] getLayers] 0 $top_index] {
        expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
    }]
    set failures {}

    # pins and obstructions of the abstract, line by line
    set pins {}
    set shapes {}
    set obstructions {}
    set size {}
    set pin ""
    set in_obstruction 0
    set layer ""
    set channel [open $::env(LEF)]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]
                || [regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|DATABASE MICRONS \d+|FOREIGN \S+ \S+ \S+|CLASS BLOCK) ;$} $line]
                || $line in {UNITS {END UNITS} PORT END {END LIBRARY}}} {
            continue
        } elseif {[regexp {^MACRO (\S+)$} $line -> name] || [regexp {^END (\S+)$} $line -> name]} {
            if {$name eq $pin} {
                set pin ""
            } elseif {$name ne "wezen_ll"} {
                error "$::env(LEF), line $number: unexpected $line"
            }
            set in_obstruction 0
        } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> x y]} {
            set size [list $x $y]
        } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
            dict set pins $pin {}
        } elseif {[regexp {^(DIRECTION|USE) (\S+) ;$} $line -> key value]} {
            dict set pins $pin $key $value
        } elseif {$line eq "OBS"} {
            set in_obstruction 1
        } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
            continue
        } elseif {[regexp {^RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
            if {$in_obstruction} {
                dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
            } else {
                dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
            }
        } else {
            error "$::env(LEF), line $number: unparsed line: $line"
        }
    }
    close $channel

    # size and layers
    if {abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
        lappend failures "size $size, but the die is $width by $height"
    }
    foreach layer [dict keys $obstructions] {
        if {[lsearch -exact $order $layer] > $top_index} {
            lappend failures "obstruction on $layer, above $top_layer"
        }
    }
    foreach layer $allowed {
        if {![dict exists $obstructions $layer]} {
            lappend failures "no obstruction on $layer"
        }
    }

    # every port, with its direction, its layers and its place on the edge
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name] || ![dict exists $shapes $name]} {
            lappend failures "port $name has no pin shape"
            continue
        }
        set pin [dict get $pins $name]
        set kind [$bterm getSigType]
        if {$kind in {POWER GROUND}} {
            if {[dict get $pin USE] ne $kind} {
                lappend failures "$name is used as [dict get $pin USE], not $kind"
            }
            set layers [lsort -unique [lmap shape [dict get $shapes $name] { lindex $shape 0 }]]
            if {$layers ne $top_layer} {
                lappend failures "supply pin $name has shapes on [join $layers {, }], not on $top_layer alone"
            }
            continue
        }
        if {[dict get $pin DIRECTION] ne [$bterm getIoType]} {
            lappend failures "$name is [dict get $pin DIRECTION] in the abstract, [$bterm getIoType] in the block"
        }
        set layers [lsort -unique [lmap bpin [$bterm getBPins] { lmap box [$bpin getBoxes] { [$box getTechLayer] getName } }]]
        foreach shape [dict get $shapes $name] {
            lassign $shape layer x1 y1 x2 y2
            if {[lsearch -exact $order $layer] > $top_index} {
                lappend failures "$name has a shape on $layer, above $top_layer"
            }
            if {$layer ni [join $layers]} {
                lappend failures "$name has a shape on $layer, which its block pin doesn't use"
            }
            if {!($x1 <= 0.0005 || $y1 <= 0.0005 || $x2 >= $width - 0.0005 || $y2 >= $height - 0.0005)} {
                lappend failures "$name has a shape off the die edge ($x1 $y1 $x2 $y2)"
            }
        }
        dict unset pins $name
    }
    foreach name [dict keys $pins] {
        if {![dict exists [dict get $pins $name] USE] || [dict get $pins $name USE] ni {POWER GROUND}} {
            lappend failures "pin $name is not a port of the block"
        }
    }

    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "abstract: [llength [$block getBTerms]] ports, [llength $failures] faults"
    exit [expr {[llength $failures] ? 1 : 0}]
}

# comparison of two runs
proc read_timing {file} {
    set timing {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
            error "$file: unparsed line: $line"
        }
        dict set timing [lrange $line 0 1] [lrange $line 2 3]
    }
    close $channel
    if {![dict size $timing]} {
        error "$file holds no timing"
    }
    return $timing
}

# constraints as the timer holds them, but for the port delays, which are compared by their timing
proc constraint_lines {file} {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set lines {}
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line ne "" && ![string match #* $line] && ![regexp {^set_(input|output)_delay } $line]} {
            lappend lines $line
        }
    }
    if {![llength $lines]} {
        error "$file holds no constraints"
    }
    return [lsort $lines]
}

if {[info exists ::env(COMPARED)]} {
    set tolerance $::env(TOLERANCE)
    set reference [read_timing $::env(TIMING_REFERENCE)]
    set timing [read_timing $::env(COMPARED)]
    set failures 0
    set constraints [info exists ::env(SDC_REFERENCE)]
    if {$constraints} {
        set held {}
        foreach line [constraint_lines $::env(SDC_REFERENCE)] {
            dict incr held $line
        }
        foreach line [constraint_lines $::env(SDC_COMPARED)] {
            dict incr held $line -1
        }
        dict for {line count} $held {
            if {$count != 0} {
                puts "FAIL [expr {$count > 0 ? "only in the reference" : "only in this run"}]: $line"
                incr failures
            }
        }
    }
    puts [format "%-22s %-14s %10s %10s %10s" group item reference this difference]
    foreach key [lsort -unique [concat [dict keys $reference] [dict keys $timing]]] {
        lassign $key group item
        if {![dict exists $timing $key] || ![dict exists $reference $key]} {
            set where [expr {[dict exists $timing $key] ? "the reference" : "this run"}]
            puts [format "%-22s %-14s FAIL missing in %s" $group $item $where]
            incr failures
            continue
        }
        lassign [dict get $reference $key] expected clock
        set value [lindex [dict get $timing $key] 0]
        set difference [expr {$value - $expected}]
        set low -$tolerance

        # An output's slack may come out lower in the stand-alone constraints, because the clock reconvergence
        # credit between the launching register and the reference pin can't be written as a number. That loss
        # is allowed up to the launching clock's spread of latency, which bounds the credit.
        if {$constraints && $item in {late_output early_output}} {
            set low [expr {[lindex [dict get $reference [list $clock latency_early]] 0]
                - [lindex [dict get $reference [list $clock latency_late]] 0] - $tolerance}]
        }
        set verdict [expr {$difference < $low || $difference > $tolerance ? "FAIL" : "pass"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%-22s %-14s %10.2f %10.2f %10.2f %s" $group $item $expected $value $difference $verdict]
    }
    puts "$::env(CHECK_LABEL): [dict size $reference] items, $failures out of bounds"
    exit [expr {$failures ? 1 : 0}]
}

foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}

# the model's ports and clock tree delays, read line by line; a line of another form stops the check
proc read_model {file} {
    set ports {}
    set widths {}
    set templates {}
    set latency {}
    set path {}
    set number 0
    set pending ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        incr number
        if {[string index [string trimright $line] end] eq "\\"} {
            append pending [string range [string trimright $line] 0 end-1]
            continue
        }
        set line "$pending$line"
        set pending ""
        set groups [lmap level $path { lindex $level 0 }]
        if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} {
            continue
        } elseif {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
            lappend path [list $group $name]
            if {$group eq "timing"} {
                set timing {}
            }
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            if {$groups eq {library cell pin timing} && [dict exists $timing timing_type]
                    && [dict get $timing timing_type] in {min_clock_tree_path max_clock_tree_path}
                    && [dict get $timing timing_sense] eq "positive_unate"} {
                set side [expr {[dict get $timing timing_type] eq "min_clock_tree_path" ? "early" : "late"}]
                dict set latency [lindex $path 2 1] $side [dict get $timing cell_rise]
            }
            set path [lrange $path 0 end-1]
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$} $line -> attribute value]} {
            set owner [lindex $path end 1]
            if {$groups in {{library cell pin} {library cell bus}} && $attribute eq "direction"} {
                dict set ports $owner $value
            } elseif {$groups eq {library cell bus} && $attribute eq "bus_type"} {
                dict set widths $owner $value
            } elseif {$groups eq {library type} && $attribute in {bit_from bit_to}} {
                dict set widths type:$owner $attribute $value
            } elseif {$groups eq {library lu_table_template} && $attribute eq "variable_1"} {
                dict set templates $owner variable $value
            } elseif {$groups eq {library} && $attribute eq "time_unit" && $value ne "1ps"} {
                error "$file: time unit $value, not 1ps"
            } elseif {[lindex $groups end] eq "timing"} {
                dict set timing $attribute $value
            }
        } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> attribute value]} {
            set owner [lindex $path end 1]
            if {$groups eq {library lu_table_template} && $attribute eq "index_1"} {
                dict set templates $owner index [split [string trim $value \"] ,]
            } elseif {$groups eq {library cell pin timing cell_rise} && $attribute eq "values"} {
                set template [dict get $templates $owner]
                if {[dict get $template variable] ne "input_net_transition" || [lindex [dict get $template index] 0] != 0} {
                    error "$file, line $number: clock tree table not indexed from a transition of 0"
                }
                dict set timing cell_rise [lindex [split [string trim $value \"] ,] 0]
            }
        } else {
            error "$file, line $number: unparsed line: [string trim $line]"
        }
    }
    close $channel
    if {[llength $path]} {
        error "$file: [llength $path] groups left open at the end"
    }
    set declared {}
    dict for {name direction} $ports {
        if {[string match *\[* $name]} {
            continue
        }
        set range ""
        if {[dict exists $widths $name]} {
            set type type:[dict get $widths $name]
            set range "\[[dict get $widths $type bit_from]:[dict get $widths $type bit_to]\] "
        }
        lappend declared [list $name $direction $range]
    }
    return [list $declared $latency]
}

# the block, or a top with the model as its only instance
if {[info exists ::env(MODEL)]} {
    if {![file exists $::env(MODEL)]} {
        error "no model $::env(MODEL)"
    }
    lassign [read_model $::env(MODEL)] ports model_latency
    set wrapper [file join [file dirname $::env(TIMING_OUT)] wezen_ll_top.v]
    set channel [open $wrapper w]
    puts $channel "module wezen_ll_top ([join [lmap port $ports { lindex $port 0 }] {, }]);"
    foreach port $ports {
        lassign $port name direction range
        puts $channel "  $direction $range$name;"
    }
    puts $channel "  wezen_ll block ([join [lmap port $ports { format .%s(%s) [lindex $port 0] [lindex $port 0] }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_liberty $::env(MODEL)
    read_verilog $wrapper
    link_design wezen_ll_top
} else {
    read_db $::env(BLOCK_ODB)
    read_spef $::env(BLOCK_SPEF)
}

# For the model the ports are timed first with an ideal edge, as it was written, and the driving cells of
# the constraints are put back afterwards. Constraints that are timed only as given keep them from the
# start, since their reference registers are picked while they are read.
set ideal_run [info exists ::env(TIMING_OUT)]
set driving_cells {}
set global_derates {}
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {
    if {$::ideal_run} {
        lappend ::driving_cells $args
    } else {
        constraints_driving_cell {*}$args
    }
}
rename set_timing_derate constraints_timing_derate
proc set_timing_derate {args} {
    if {[llength $args] == 3} {
        lappend ::global_derates $args
    }
    tailcall constraints_timing_derate {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach command {set_driving_cell set_timing_derate} {
    rename $command {}
    rename constraints_[string range $command 4 end] $command
}
set_propagated_clock [all_clocks]

# port groups: a bus, or a port on its own
proc group_of {port} {
    regsub {\[\d+\]$} [get_full_name $port] {} name
    return $name
}

# worst slack of each group, as the top sees it from the port
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] { get_full_name $port }]
proc port_slacks {} {
    set timing {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $::clock_ports} {
            continue
        }
        if {$name in $::inputs} {
            set items {setup max hold min}
            set direction -from
        } else {
            set items {late_output max early_output min}
            set direction -to
        }
        foreach {check side} $items {
            foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                set key [list [group_of $port] $check]
                if {![dict exists $timing $key] || $slack < [lindex [dict get $timing $key] 0]} {
                    dict set timing $key [list $slack [get_name [get_property $end endpoint_clock]]]
                }
            }
        }
    }
    return $timing
}

# latency of each clock, rising at its earliest and latest register
proc clock_latency {} {
    with_output_to_variable text { report_clock_latency -digits 3 }
    set timing {}
    set clock ""
    set edges ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            continue
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set edges $from/$to
        } elseif {[regexp {^([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
            if {$edges eq "rise/rise"} {
                dict set timing [list $clock latency_early] [list $early $clock]
                dict set timing [list $clock latency_late] [list $late $clock]
            }
        } elseif {!($line eq "" || [regexp {^(min\s+max|-+|[-0-9.]+\s+[-0-9.]+ source latency|[-0-9.]+\s+network latency \S+|[-0-9.]+ skew)$} $line]
                    || [regexp {^\[INFO [A-Z]+-\d+\] } $line])} {
            error "unparsed line of the clock latency report: $line"
        }
    }
    return $timing
}

proc write_timing {file timing} {
    set channel [open $file w]
    dict for {key value} $timing {
        lassign $value slack clock
        puts $channel [list {*}$key [format %.3f $slack] $clock]
    }
    close $channel
}

# The model's clock tree delays leave the derates to the top, so the block's latency is taken without them.
if {$ideal_run} {
    set ideal [port_slacks]
    if {[info exists ::env(MODEL)]} {
        dict for {clock sides} $model_latency {
            dict for {side value} $sides {
                dict set ideal [list $clock latency_$side] [list $value $clock]
            }
        }
    } else {
        foreach derate $global_derates {
            set_timing_derate [lindex $derate 0] 1.0 [lindex $derate 2]
        }
        set ideal [dict merge $ideal [clock_latency]]
        foreach derate $global_derates {
            set_timing_derate {*}$derate
        }
    }
    write_timing $::env(TIMING_OUT) $ideal
}

if {[info exists ::env(DRIVEN_OUT)]} {
    foreach arguments $driving_cells {
        set_driving_cell {*}$arguments
    }
    write_timing $::env(DRIVEN_OUT) [dict merge [port_slacks] [clock_latency]]
    write_sdc $::env(SDC_OUT)
}

