set limit_pct 8.0
set causes {cross-domain macro scan ports other}

proc give_up {what} {
    puts "hold FAIL: $what"
    exit 1
}

foreach name {ODB LIB_DIR FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach name {ODB FUNC_SDC} {
    if {![file readable $::env($name)]} {
        give_up "$name $::env($name) cannot be read"
    }
}

set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${kind}_${vt}_TT_nldm_2*]]
        if {![llength $files]} {
            give_up "no $kind $vt Liberty at TT in $::env(LIB_DIR)"
        }
        lappend libraries [lindex $files 0]
    }
}
lappend libraries $::env(LIB_DIR)/fakeregfile_128x64.lib $::env(LIB_DIR)/fakeram7_64x28.lib
foreach library $libraries {
    if {![file readable $library]} {
        give_up "$library cannot be read"
    }
    read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC)

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc has_signal_pins {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# Hold repair names its cells hold<n> and the hold ECO eco_hold_<n>, and both build them from
# buffers or delay cells. Any delay cell (HB) is a hold cell too, whatever its name, because
# nothing else uses it.
set cell_area 0.0
set hold_cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        lappend macros $name
        continue
    }
    if {![has_signal_pins $master]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    set kind [$master getName]
    if {[regexp {^HB[0-9]} $kind]} {
        lappend hold_cells $inst
    } elseif {[regexp {^(hold|eco_hold_)[0-9]+$} $name]} {
        if {![regexp {^BUF} $kind]} {
            give_up "$name is named as a hold cell but is a $kind"
        }
        lappend hold_cells $inst
    }
}
if {$cell_area <= 0} {
    give_up "no standard cells in $::env(ODB)"
}

# clock domain of every register and macro, from the functional clocks at its clock pins
set domain {}
foreach pin [all_registers -clock_pins] {
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks]} {
        dict set domain [get_full_name [get_property $pin instance]] [join $clocks +]
    }
}
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks]} {
            dict set domain $macro [join [lsort $clocks] +]
        }
    }
}
if {![dict size $domain]} {
    give_up "no register is clocked under $::env(FUNC_SDC)"
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

# each hold cell goes to the first cause that a path through it shows
set counts {}
set areas {}
foreach cause $causes {
    dict set counts $cause 0
    dict set areas $cause 0.0
}
set unreached 0
if {[info exists ::env(HOLD_CELL_LIST)] && $::env(HOLD_CELL_LIST) ne ""} {
    set listing [open $::env(HOLD_CELL_LIST) w]
}
foreach inst $hold_cells {
    set name [$inst getName]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $name/[[$iterm getMTerm] getName]
        } elseif {[$iterm isOutputSignal]} {
            set output $name/[[$iterm getMTerm] getName]
        }
    }
    if {$input eq "" || $output eq ""} {
        give_up "hold cell $name has no input or output pin"
    }

    set start_domains {}
    set start_ports {}
    foreach pin [get_fanin -to [get_pins $input] -startpoints_only -trace_arcs all] {
        set instance [get_property $pin instance]
        if {[get_full_name $instance] eq ""} {
            lappend start_ports [get_full_name $pin]
        } elseif {[dict exists $domain [get_full_name $instance]]} {
            lappend start_domains [dict get $domain [get_full_name $instance]]
        }
    }
    set end_domains {}
    set end_kinds {}
    foreach pin [get_fanout -from [get_pins $output] -endpoints_only -trace_arcs all] {
        set instance [get_property $pin instance]
        set owner [get_full_name $instance]
        if {$owner eq ""} {
            lappend end_kinds [expr {[string match scan_out* [get_full_name $pin]] ? "scan" : "port"}]
            continue
        }
        if {$owner in $macros} {
            lappend end_kinds macro
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
            lappend end_kinds scan
        }
        if {[dict exists $domain $owner]} {
            lappend end_domains [dict get $domain $owner]
        }
    }
    if {![llength $end_domains] && ![llength $end_kinds]} {
        incr unreached
    }

    # a chain hop into a flop with a reset ends at its D behind the scan multiplexer's B1
    if {"scan" ni $end_kinds} {
        foreach pin [get_fanout -from [get_pins $output] -trace_arcs all -levels 12] {
            if {[get_property $pin lib_pin_name] eq "B1" && [string match *_scan_mux [get_full_name [get_property $pin instance]]]} {
                lappend end_kinds scan
                break
            }
        }
    }

    set start_domains [lsort -unique $start_domains]
    set end_domains [lsort -unique $end_domains]
    set crossing [expr {[llength $start_domains] && [llength $end_domains]
        && [llength [lsort -unique [concat $start_domains $end_domains]]] > 1}]
    set scan_input [llength [lsearch -all -glob $start_ports scan_in*]]
    set data_input 0
    foreach port $start_ports {
        if {![string match scan_in* $port] && $port ni $clock_ports} {
            set data_input 1
        }
    }
    if {$crossing} {
        set cause cross-domain
    } elseif {"macro" in $end_kinds} {
        set cause macro
    } elseif {"scan" in $end_kinds || $scan_input} {
        set cause scan
    } elseif {$data_input || "port" in $end_kinds} {
        set cause ports
    } else {
        set cause other
    }
    dict incr counts $cause
    if {[info exists listing]} {
        puts $listing [list $name [[$inst getMaster] getName] $cause $start_domains $end_domains \
            [lsort -unique $end_kinds] [lsort -unique $start_ports]]
    }
    dict set areas $cause [expr {[dict get $areas $cause] + [area [$inst getMaster]]}]
}

if {[info exists listing]} {
    close $listing
}

set hold_area [tcl::mathop::+ 0.0 {*}[dict values $areas]]
set share [expr {100.0 * $hold_area / $cell_area}]
puts "database: $::env(ODB)"
puts "rule: instances named hold<n> or eco_hold_<n> on a buffer master, and every delay cell (HB*)"
puts [format "standard cells: %.1f um2, hold cells: %d of %.1f um2" $cell_area [llength $hold_cells] $hold_area]
if {$unreached} {
    puts "note: $unreached hold cells reach no register, macro or port, counted as other"
}
set format "%-13s %6s %10s %9s %9s  %s"
puts [format $format cause cells "area um2" "% cells" "% hold" verdict]
foreach cause $causes {
    set cause_area [dict get $areas $cause]
    puts [format $format $cause [dict get $counts $cause] [format %.2f $cause_area] \
        [format %.2f [expr {100.0 * $cause_area / $cell_area}]] \
        [format %.1f [expr {$hold_area > 0 ? 100.0 * $cause_area / $hold_area : 0.0}]] -]
}
set verdict [expr {$share < $limit_pct ? "met" : "missed"}]
puts [format $format total [llength $hold_cells] [format %.2f $hold_area] [format %.2f $share] 100.0 \
    "$verdict (under $limit_pct%)"]
if {$verdict ne "met"} {
    puts [format "hold breakdown: FAIL, hold cells take %.2f%% of the standard-cell area, limit %s%%" $share $limit_pct]
    exit 1
}
puts [format "hold breakdown: hold cells take %.2f%% of the standard-cell area, under %s%%" $share $limit_pct]
exit 0
