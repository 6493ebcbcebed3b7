set skew_limit 80.0
set insertion_limit 350.0
set domains {
    func {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
    shift {test_clk}
}

proc give_up {what} {
    puts "clock FAIL: $what"
    exit 1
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
    set tool [expr {[info exists ::env(PNR_EXE)] ? $::env(PNR_EXE) : [info nameofexecutable]}]
    set rows {}
    set missed 0
    set broken 0
    foreach mode [dict keys $domains] {
        foreach corner {SS TT FF} {
            set ::env(CLOCK_MODE) $mode
            set ::env(CLOCK_CORNER) $corner
            set status [catch {exec $tool -no_init -threads 4 -exit [info script] 2>@1} output]
            set found 0
            foreach line [split $output \n] {
                if {[regexp {^row (.*)$} $line -> row]} {
                    lappend rows $row
                    incr found
                    if {[lindex $row end] ne "met"} {
                        incr missed
                    }
                } elseif {[regexp {^(clock FAIL|parasitics|sinks)} $line]} {
                    puts "$mode $corner: $line"
                }
            }
            set expected [expr {2 * [llength [dict get $domains $mode]]}]
            if {$status || $found != $expected} {
                puts "clock FAIL: $mode at $corner gave $found of $expected figures (exit status $status)"
                foreach line [lrange [split $output \n] end-10 end] {
                    puts "    $line"
                }
                incr broken
            }
        }
    }
    unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)

    set format "%-6s %-9s %-6s %-10s %9s %9s  %s"
    puts [format $format mode domain corner figure "value ps" "limit ps" verdict]
    foreach row $rows {
        puts [format $format {*}$row]
    }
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

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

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
    set buffered 0
    set on_macros 0
    foreach pin $sinks {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        set arrival ""
        foreach line [split $text \n] {
            if {[regexp "^\\s*\\($domain \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> - rise - fall]} {
                foreach value [list $rise $fall] {
                    if {[string is double -strict $value] && ($arrival eq "" || $value > $arrival)} {
                        set arrival $value
                    }
                }
            }
        }
        if {$arrival eq ""} {
            give_up "no arrival of $domain at [get_full_name $pin] in mode $mode"
        }
        lappend latest [list $arrival [get_full_name $pin]]
        incr buffered [driven_by_tree $pin]
        if {[get_full_name [get_property $pin instance]] in $macros} {
            incr on_macros
        }
    }
    if {!$buffered} {
        give_up "clock $domain has no tree: no sink is driven by a clock buffer"
    }
    set latest [lsort -real -index 0 $latest]
    lassign [lindex $latest 0] earliest earliest_pin
    lassign [lindex $latest end] insertion latest_pin
    set skew [expr {$insertion - $earliest}]
    puts "sinks: $domain [llength $sinks] clock pins, $on_macros of them on macros, earliest $earliest_pin, latest $latest_pin"
    foreach {figure value limit} [list skew $skew $skew_limit insertion $insertion $insertion_limit] {
        set verdict [expr {$value <= $limit ? "met" : "missed"}]
        puts "row [list $mode $domain $corner $figure [format %.1f $value] [format %.0f $limit] $verdict]"
    }
}
exit 0
