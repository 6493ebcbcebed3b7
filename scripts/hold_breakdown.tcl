set causes {cross-domain macro scan ports other}
set corners {SS TT FF}

proc give_up {what} {
    puts "hold FAIL: $what"
    exit 1
}

proc limit_from {name default} {
    set value $default
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
    }
    if {![string is double -strict $value] || $value <= 0} {
        give_up "$name is '$value', not a positive number"
    }
    return $value
}
set area_limit_pct [limit_from HOLD_FIX_MAX_PCT 3.5]
set scan_limit [limit_from SCAN_BUFFERS_PER_FLOP_MAX 0.28]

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
foreach name {SPEF SCAN_REPORT} {
    if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
        give_up "$name $::env($name) cannot be read"
    }
}

proc read_libraries {corner} {
    set libraries {}
    foreach vt {LVT SLVT RVT} {
        foreach kind {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_2*]]
            if {![llength $files]} {
                give_up "no $kind $vt Liberty at $corner in $::env(LIB_DIR)"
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
}

# clock gates and other cells that pass the clock on
proc passes_clock {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# early and late arrival at a pin of the clock's rising source edge, whichever way the pin switches
proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach line [split $text \n] {
        if {[regexp "^\\s*\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            if {[string is double -strict $rise_late]} {
                return [list $rise_early $rise_late]
            }
            if {[string is double -strict $fall_late]} {
                return [list $fall_early $fall_late]
            }
        }
    }
    return {}
}

# Clock arrival of the port registers at one corner, in a session of its own. The mean of each
# clock is taken as the SDC procedure at_mean_arrival takes it: the midpoint of early and late
# arrival over the rising-edge registers, macros and clock gates left out.
if {[info exists ::env(HOLD_CORNER)]} {
    set corner $::env(HOLD_CORNER)
    read_libraries $corner
    read_db $::env(ODB)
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
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]

    set means {}
    set references {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sum 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_macro] || [passes_clock $cell]} {
                continue
            }
            set arrival [clock_arrival $pin $name]
            if {[llength $arrival]} {
                set sum [expr {$sum + [tcl::mathop::+ {*}$arrival] / 2.0}]
                incr count
            }
        }
        if {!$count} {
            give_up "$name reaches no rising-edge register at $corner"
        }
        set mean [expr {$sum / $count}]
        dict set means $name $mean

        set reference [lindex [at_mean_arrival $name] 3]
        if {$reference eq ""} {
            give_up "at_mean_arrival names no reference pin for $name at $corner"
        }
        set arrival [clock_arrival $reference $name]
        if {![llength $arrival]} {
            give_up "no arrival of $name at its reference pin [get_full_name $reference]"
        }
        dict set references $name $arrival
        lassign $arrival early late
        puts "reference [list $name $corner [format %.1f $mean] [get_full_name $reference] \
            [format %.1f [expr {($early + $late) / 2.0 - $mean}]] [format %.1f $early] [format %.1f $late]]"
    }

    # Port hold sees the late clock at an input's register against the early clock at the
    # reference pin, and the early clock at an output's register against the late one there.
    set listing [open $::env(HOLD_PORT_REGISTERS)]
    set offsets {}
    set gaps {}
    set fixed_gaps {}
    while {[gets $listing line] >= 0} {
        lassign $line group register side fixed
        set cell [get_cells -quiet $register]
        if {![llength $cell]} {
            give_up "port register $register is not in the netlist"
        }
        set arrival {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            foreach clock [get_property $pin clocks] {
                set clock [get_name $clock]
                if {[dict exists $means $clock]} {
                    set arrival [clock_arrival $pin $clock]
                    break
                }
            }
            if {[llength $arrival]} {
                break
            }
        }
        if {![llength $arrival]} {
            give_up "no functional clock arrives at port register $register"
        }
        lassign $arrival early late
        lassign [dict get $references $clock] reference_early reference_late
        dict lappend offsets $group [expr {($early + $late) / 2.0 - [dict get $means $clock]}]
        set gap [expr {$side eq "input" ? $late - $reference_early : $reference_late - $early}]
        dict lappend gaps $group $gap
        if {$fixed} {
            dict lappend fixed_gaps $group $gap
        }
    }
    close $listing

    dict for {group values} $offsets {
        set count [llength $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
        set variance [expr {[tcl::mathop::+ {*}[lmap value $values {expr {($value - $mean) ** 2}}]] / $count}]
        set group_gaps [dict get $gaps $group]
        set fixed_count 0
        set fixed_mean -
        if {[dict exists $fixed_gaps $group]} {
            set fixed [dict get $fixed_gaps $group]
            set fixed_count [llength $fixed]
            set fixed_mean [format %.1f [expr {[tcl::mathop::+ {*}$fixed] / $fixed_count}]]
        }
        puts "spread [list $group $corner $count [format %.1f [tcl::mathfunc::min {*}$values]] \
            [format %.1f [tcl::mathfunc::max {*}$values]] [format %.1f $mean] [format %.1f [expr {sqrt($variance)}]] \
            [format %.1f [expr {[tcl::mathop::+ {*}$group_gaps] / $count}]] [format %.1f [tcl::mathfunc::max {*}$group_gaps]] \
            $fixed_count $fixed_mean]"
    }
    puts "arrivals done"
    exit 0
}

read_libraries TT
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

# Ports that start no timed data path: test_mode and scan_en are constant in both modes,
# test_clk clocks the shift mode only and the resets are asynchronous.
set no_hold_ports {test_mode scan_en test_clk *rst_n*}

source [file join [file dirname [info script]] scan_trace.tcl]

# chain input of each reset flop's scan multiplexer, by its name without escapes
proc mux_chain_pin {name} {
    if {![info exists ::mux_chain_pins]} {
        set ::mux_chain_pins {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match *_scan_mux [$inst getName]]} {
                dict set ::mux_chain_pins [string map {\\ {}} [$inst getName]] [scan_mux_chain_pin $inst]
            }
        }
    }
    if {![dict exists $::mux_chain_pins $name]} {
        give_up "scan multiplexer $name is not in the database"
    }
    return [dict get $::mux_chain_pins $name]
}

proc matches_any {names patterns} {
    foreach name $names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return 1
            }
        }
    }
    return 0
}

# each hold cell goes to the first cause that a path through it shows
set counts {}
set areas {}
foreach cause $causes {
    dict set counts $cause 0
    dict set areas $cause 0.0
}
set cause_of {}
set ports_of {}
set start_registers_of {}
set end_registers_of {}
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
    set start_registers {}
    foreach pin [get_fanin -to [get_pins $input] -startpoints_only -trace_arcs all] {
        set instance [get_property $pin instance]
        set owner [get_full_name $instance]
        if {$owner eq ""} {
            lappend start_ports [get_full_name $pin]
        } elseif {[dict exists $domain $owner]} {
            lappend start_domains [dict get $domain $owner]
            lappend start_registers $owner
        }
    }
    set end_domains {}
    set end_kinds {}
    set end_ports {}
    set end_registers {}
    foreach pin [get_fanout -from [get_pins $output] -endpoints_only -trace_arcs all] {
        set instance [get_property $pin instance]
        set owner [get_full_name $instance]
        if {$owner eq ""} {
            lappend end_kinds [expr {[string match scan_out* [get_full_name $pin]] ? "scan" : "port"}]
            lappend end_ports [get_full_name $pin]
            continue
        }
        if {$owner in $macros} {
            lappend end_kinds macro
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
            lappend end_kinds scan
        }
        if {[dict exists $domain $owner]} {
            lappend end_domains [dict get $domain $owner]
            lappend end_registers $owner
        }
    }
    if {![llength $end_domains] && ![llength $end_kinds]} {
        incr unreached
    }

    # a chain hop into a flop with a reset ends at its D behind the scan multiplexer's chain input
    if {"scan" ni $end_kinds} {
        foreach pin [get_fanout -from [get_pins $output] -trace_arcs all -levels 12] {
            set mux_name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
            if {[string match *_scan_mux $mux_name]
                && [get_property $pin lib_pin_name] eq [mux_chain_pin $mux_name]} {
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
    set ports $end_ports
    foreach port $start_ports {
        if {$port in $clock_ports || [matches_any [list $port] $no_hold_ports]} {
            continue
        }
        lappend ports $port
        if {![string match scan_in* $port]} {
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
    dict set cause_of $name $cause
    dict set ports_of $name [lsort -unique $ports]
    dict set start_registers_of $name [lsort -unique $start_registers]
    dict set end_registers_of $name [lsort -unique $end_registers]
    if {[info exists listing]} {
        puts $listing [list $name [[$inst getMaster] getName] $cause $start_domains $end_domains \
            [lsort -unique $end_kinds] [lsort -unique $start_ports] [lsort -unique $end_ports]]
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
puts ""
set format "%-13s %6s %10s %9s %9s"
puts [format $format cause cells "area um2" "% cells" "% hold"]
foreach cause $causes {
    set cause_area [dict get $areas $cause]
    puts [format $format $cause [dict get $counts $cause] [format %.2f $cause_area] \
        [format %.2f [expr {100.0 * $cause_area / $cell_area}]] \
        [format %.1f [expr {$hold_area > 0 ? 100.0 * $cause_area / $hold_area : 0.0}]]]
}
puts [format $format total [llength $hold_cells] [format %.2f $hold_area] [format %.2f $share] 100.0]

# chain elements: scan flops by their SI, flops with a reset by their multiplexer's chain input
# (the pin beside the scan enable, B1 as stitched) and lockup latches by their D
set scan_input_of {}
set kind_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master]} {
        dict set scan_input_of $name [$inst findITerm SI]
        dict set kind_of $name flop
    } elseif {[regexp {^(.*)_scan_mux$} $name -> flop_name]} {
        if {[$block findInst $flop_name] eq "NULL"} {
            give_up "scan multiplexer $name has no flop $flop_name"
        }
        set chain_pin [scan_mux_chain_pin $inst]
        if {$chain_pin eq ""} {
            give_up "scan multiplexer $name has no pin beside the scan enable"
        }
        dict set scan_input_of $flop_name [$inst findITerm $chain_pin]
        dict set kind_of $flop_name flop
    } elseif {[string match scan_lockup_* $name]} {
        dict set scan_input_of $name [$inst findITerm D]
        dict set kind_of $name latch
    }
}
if {![dict size $scan_input_of]} {
    give_up "no scan flop in $::env(ODB)"
}

# the chain element or scan input that drives a net, through buffers, delay cells and inverters
proc trace_back {net} {
    set cells {}
    while {1} {
        if {$net eq "NULL"} {
            return [list "" $cells "an unconnected pin"]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set port [lsearch -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] {scan_in*}]
            if {$port eq ""} {
                return [list "" $cells "undriven net [$net getName]"]
            }
            return [list port:$port $cells ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $::kind_of [$inst getName]]} {
            return [list [$inst getName] $cells ""]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list "" $cells "[$inst getName] ($master) on net [$net getName]"]
        }
        lappend cells [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
}

set successor {}
set hop_cells {}
dict for {name input} $scan_input_of {
    lassign [trace_back [$input getNet]] from cells problem
    if {$from eq ""} {
        give_up "the scan input of $name cannot be traced to a chain element: $problem"
    }
    if {[dict exists $successor $from]} {
        give_up "$from feeds two chain elements, [dict get $successor $from] and $name"
    }
    dict set successor $from $name
    dict set hop_cells $name $cells
}

set chains {}
set tail_cells {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set order {}
    set at port:[$bterm getName]
    while {[dict exists $successor $at]} {
        set at [dict get $successor $at]
        lappend order $at
        if {[llength $order] > [dict size $scan_input_of]} {
            give_up "chain $chain runs in a loop"
        }
    }
    if {![llength $order]} {
        give_up "scan_in\[$chain\] feeds no chain element"
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        give_up "chain $chain has no port scan_out\[$chain\]"
    }
    lassign [trace_back [$scan_out getNet]] from cells problem
    if {$from ne [lindex $order end]} {
        give_up "chain $chain ends at [lindex $order end], but scan_out\[$chain\] is fed from '$from' $problem"
    }
    dict set chains $chain $order
    dict set tail_cells $chain $cells
}
set chained [tcl::mathop::+ {*}[lmap order [dict values $chains] {llength $order}]]
if {$chained != [dict size $scan_input_of]} {
    give_up "[expr {[dict size $scan_input_of] - $chained}] chain elements lie on no chain from scan_in to scan_out"
}

proc clock_net {name} {
    return [[[ord::get_db_block] findInst $name] findITerm CLK]
}

# net on the clock input of the cell that drives a clock net
proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# test clock mux at the root of a clock net
proc clock_root {net} {
    if {[info exists ::root_of($net)]} {
        return $::root_of($net)
    }
    set root ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^u_(\w+)_clock_mux\.} [$inst getName] -> root]
            && [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
            set parent [parent_net $net]
            if {$parent ne "NULL"} {
                set root [clock_root $parent]
            }
        }
    }
    set ::root_of($net) $root
    return $root
}

# hops by the clock relation of the two flops
set relations {{same leaf} {neighbouring leaves} {other leaves} {other domain} {chain input} {chain output}}
foreach relation $relations {
    set hop_list($relation) {}
    set hops($relation) 0
    set hop_hold($relation) 0
    set hop_area($relation) 0.0
    set hop_other($relation) 0
    set hop_fixed($relation) 0
}
set is_hold {}
foreach inst $hold_cells {
    dict set is_hold [$inst getName] [area [$inst getMaster]]
}
set flops 0
set latches 0
set on_hops {}
dict for {chain order} $chains {
    set previous ""
    set cells {}
    set via_latch 0
    foreach name $order {
        lappend cells {*}[dict get $hop_cells $name]
        if {[dict get $kind_of $name] eq "latch"} {
            set via_latch 1
            incr latches
            continue
        }
        incr flops
        if {$previous eq ""} {
            set relation {chain input}
        } elseif {$via_latch} {
            set relation {other domain}
        } else {
            set leaf [[clock_net $previous] getNet]
            set own_leaf [[clock_net $name] getNet]
            if {$leaf eq "NULL" || $own_leaf eq "NULL"} {
                give_up "$previous or $name has no clock"
            }
            if {$leaf eq $own_leaf} {
                set relation {same leaf}
            } elseif {[parent_net $leaf] ne "NULL" && [parent_net $leaf] eq [parent_net $own_leaf]} {
                set relation {neighbouring leaves}
            } elseif {[clock_root $leaf] ne "" && [clock_root $leaf] eq [clock_root $own_leaf]} {
                set relation {other leaves}
            } else {
                set relation {other domain}
            }
        }
        lappend hop_list($relation) $cells
        set previous $name
        set cells {}
        set via_latch 0
    }
    lappend hop_list(chain\ output) [dict get $tail_cells $chain]
}
foreach relation $relations {
    foreach cells $hop_list($relation) {
        incr hops($relation)
        set fixed 0
        foreach cell $cells {
            if {[dict exists $is_hold $cell]} {
                incr hop_hold($relation)
                set hop_area($relation) [expr {$hop_area($relation) + [dict get $is_hold $cell]}]
                dict incr on_hops [dict get $cause_of $cell]
                set fixed 1
            } else {
                incr hop_other($relation)
            }
        }
        incr hop_fixed($relation) $fixed
    }
}
# hold cells between a scan multiplexer and its flop's D, on the chain in shift mode as well
set behind_mux 0
set behind_mux_area 0.0
dict for {name kind} $kind_of {
    if {$kind ne "flop" || [$block findInst ${name}_scan_mux] eq "NULL"} {
        continue
    }
    set net [[[$block findInst $name] findITerm D] getNet]
    set cells {}
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[$driver getName] eq "${name}_scan_mux"} {
            foreach cell $cells {
                if {[dict exists $is_hold $cell]} {
                    incr behind_mux
                    set behind_mux_area [expr {$behind_mux_area + [dict get $is_hold $cell]}]
                }
            }
            break
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        lappend cells [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
}

set scan_hold [tcl::mathop::+ {*}[lmap relation $relations {set hop_hold($relation)}]]
set scan_hold_area [tcl::mathop::+ {*}[lmap relation $relations {set hop_area($relation)}]]
if {!$flops} {
    give_up "the chains hold no flop"
}
set per_flop [expr {double($scan_hold) / $flops}]

puts ""
puts "scan chains: [dict size $chains] traced from scan_in to scan_out, $flops flops, $latches lockup latches"
if {[info exists ::env(SCAN_REPORT)] && $::env(SCAN_REPORT) ne ""} {
    set reported {}
    set report [open $::env(SCAN_REPORT)]
    while {[gets $report line] >= 0} {
        if {[regexp {^chain ([0-9]+) } $line -> chain]} {
            dict set reported $chain {}
        } elseif {[regexp {^off chain} $line]} {
            unset -nocomplain chain
        } elseif {[info exists chain] && [regexp {^  (\S+) \S+ \S+$} $line -> name]} {
            dict lappend reported $chain $name
        }
    }
    close $report
    set differ {}
    dict for {chain order} $chains {
        if {![dict exists $reported $chain]} {
            lappend differ "chain $chain is not in the report"
            continue
        }
        set listed [dict get $reported $chain]
        if {$listed eq $order} {
            continue
        }
        set index 0
        while {[lindex $listed $index] eq [lindex $order $index]} {
            incr index
        }
        lappend differ "chain $chain from element $index (report '[lindex $listed $index]', netlist '[lindex $order $index]', [llength $listed] against [llength $order] elements)"
    }
    foreach chain [dict keys $reported] {
        if {![dict exists $chains $chain]} {
            lappend differ "report chain $chain is not in the netlist"
        }
    }
    if {[llength $differ]} {
        puts "chain order: the netlist and $::env(SCAN_REPORT) disagree"
        foreach line $differ {
            puts "    $line"
        }
    } else {
        puts "chain order: the netlist agrees with $::env(SCAN_REPORT) on every chain"
    }
} else {
    puts "chain order: taken from the netlist alone, no scan chain report given"
}
set format "%-20s %6s %10s %10s %10s %9s %12s"
puts [format $format "clock relation" hops "with hold" "hold cells" "area um2" "per hop" "other cells"]
foreach relation $relations {
    puts [format $format $relation $hops($relation) $hop_fixed($relation) $hop_hold($relation) \
        [format %.2f $hop_area($relation)] \
        [format %.3f [expr {$hops($relation) ? double($hop_hold($relation)) / $hops($relation) : 0.0}]] \
        $hop_other($relation)]
}
puts [format $format total [tcl::mathop::+ {*}[lmap relation $relations {set hops($relation)}]] \
    [tcl::mathop::+ {*}[lmap relation $relations {set hop_fixed($relation)}]] $scan_hold \
    [format %.2f $scan_hold_area] - [tcl::mathop::+ {*}[lmap relation $relations {set hop_other($relation)}]]]
puts "hold cells on chain hops by cause: [join [lmap {cause count} $on_hops {list $cause $count}] {, }]"
puts "other cells are the repairs' buffers and inverters on a hop, not counted as hold cells"
puts [format "hold cells between a scan multiplexer and its flop's D, not counted on the hops: %d of %.2f um2" \
    $behind_mux $behind_mux_area]

# port groups, each port in the first group that takes it
set port_groups {
    {rx_data*} input {rx_data*}
    {rx_valid*} input {rx_valid*}
    {tx_data*} output {tx_data*}
    {tx_valid*} output {tx_valid*}
    {xbar_* inputs} input {xbar_*}
    {xbar_* outputs} output {xbar_*}
    {scan ports} any {scan_in* scan_out* scan_en}
    {other} any {*}
}
set group_of {}
set direction_of {}
set group_ports {}
set group_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} {
        continue
    }
    dict set direction_of $name $direction
    foreach {label wanted patterns} $port_groups {
        if {$wanted ne "any" && $wanted ne $direction} {
            continue
        }
        if {[matches_any [list $name] $patterns]} {
            dict set group_of $name $label
            dict lappend group_ports $label $port
            break
        }
    }
}
foreach {label wanted patterns} $port_groups {
    set registers {}
    if {[dict exists $group_ports $label]} {
        foreach port [dict get $group_ports $label] {
            set name [get_full_name $port]
            if {[matches_any [list $name] $no_hold_ports]} {
                continue
            }
            set side [get_property $port direction]
            if {$side eq "input"} {
                set pins [get_fanout -from $port -endpoints_only -trace_arcs all]
            } else {
                set pins [get_fanin -to $port -startpoints_only -trace_arcs all]
            }
            foreach pin $pins {
                set owner [get_full_name [get_property $pin instance]]
                if {[dict exists $domain $owner]} {
                    dict set registers [list $owner $side] 0
                }
            }
        }
    }
    dict set group_registers $label $registers
}

# hold cells of the ports cause, and scan cells at the scan ports, by the first group they touch
set group_cells {}
set group_area {}
dict for {name cause} $cause_of {
    set ports [dict get $ports_of $name]
    if {$cause ne "ports" && !($cause eq "scan" && [matches_any $ports {scan_in* scan_out*}])} {
        continue
    }
    set label ""
    foreach {candidate wanted patterns} $port_groups {
        foreach port $ports {
            if {[dict exists $group_of $port] && [dict get $group_of $port] eq $candidate} {
                set label $candidate
                set port_direction [dict get $direction_of $port]
                break
            }
        }
        if {$label ne ""} {
            break
        }
    }
    if {$label eq ""} {
        set label other
        set port_direction input
    }
    dict incr group_cells $label
    dict set group_area $label [expr {([dict exists $group_area $label] ? [dict get $group_area $label] : 0.0)
        + [dict get $is_hold $name]}]
    set registers [dict get $group_registers $label]
    set across [expr {$port_direction eq "input" ? [dict get $end_registers_of $name] : [dict get $start_registers_of $name]}]
    foreach register $across {
        if {[dict exists $registers [list $register $port_direction]]} {
            dict set registers [list $register $port_direction] 1
        }
    }
    dict set group_registers $label $registers
}

set register_file [file tempfile register_path]
dict for {label registers} $group_registers {
    dict for {register fixed} $registers {
        puts $register_file [list $label {*}$register $fixed]
    }
}
close $register_file

set tool [expr {[info exists ::env(PNR_EXE)] && $::env(PNR_EXE) ne "" ? $::env(PNR_EXE) : [info nameofexecutable]}]
set threads [expr {[info exists ::env(CHECK_THREADS)] && $::env(CHECK_THREADS) ne "" ? $::env(CHECK_THREADS) : 4}]
set spreads {}
set references {}
set broken 0
set ::env(HOLD_PORT_REGISTERS) $register_path
foreach corner $corners {
    set ::env(HOLD_CORNER) $corner
    set status [catch {exec $tool -no_init -threads $threads -exit [info script] 2>@1} output]
    set done 0
    foreach line [split $output \n] {
        if {[regexp {^spread (.*)$} $line -> row]} {
            lappend spreads $row
        } elseif {[regexp {^reference (.*)$} $line -> row]} {
            lappend references $row
        } elseif {[regexp {^(hold FAIL|parasitics)} $line]} {
            puts "$corner: $line"
        } elseif {$line eq "arrivals done"} {
            set done 1
        }
    }
    if {$status || !$done} {
        puts "hold FAIL: the port registers' arrival at $corner gave no result (exit status $status)"
        foreach line [lrange [split $output \n] end-10 end] {
            puts "    $line"
        }
        incr broken
    }
}
unset ::env(HOLD_CORNER) ::env(HOLD_PORT_REGISTERS)
file delete $register_path

puts ""
set format "%-15s %6s %6s %10s %10s %9s"
puts [format $format "port group" ports cells "area um2" registers "behind hold cells"]
foreach {label wanted patterns} $port_groups {
    set registers [dict get $group_registers $label]
    puts [format $format $label [expr {[dict exists $group_ports $label] ? [llength [dict get $group_ports $label]] : 0}] \
        [expr {[dict exists $group_cells $label] ? [dict get $group_cells $label] : 0}] \
        [format %.2f [expr {[dict exists $group_area $label] ? [dict get $group_area $label] : 0.0}]] \
        [dict size $registers] [llength [lsearch -all [dict values $registers] 1]]]
}
puts "scan ports hold cells are counted under scan above, the others under ports"
puts ""
puts "clock arrival of the port registers about their domain's mean, and the gap to the reference pin"
puts "that port hold must cover, func mode (ps)"
set format "%-15s %-6s %9s %7s %7s %7s %7s  %8s %8s  %14s"
puts [format $format "port group" corner registers min max mean "std dev" "gap mean" "gap max" "gap, hold cells"]
foreach {label wanted patterns} $port_groups {
    if {![dict size [dict get $group_registers $label]]} {
        puts [format $format $label - 0 - - - - - - -]
        continue
    }
    foreach corner $corners {
        set found 0
        foreach row $spreads {
            lassign $row group at count low high mean deviation gap_mean gap_max fixed_count fixed_mean
            if {$group eq $label && $at eq $corner} {
                puts [format $format $label $corner $count $low $high $mean $deviation $gap_mean $gap_max \
                    "$fixed_mean ($fixed_count)"]
                set found 1
            }
        }
        if {!$found && !$broken} {
            puts "hold FAIL: no arrival of the $label registers at $corner"
            incr broken
        }
    }
}
puts "the gap is the register's late arrival less the reference pin's early one for inputs, and the"
puts "reference pin's late arrival less the register's early one for outputs"
puts "reference pins of the port delays, nearest the mean arrival (at_mean_arrival):"
foreach row $references {
    lassign $row clock corner mean pin offset early late
    puts [format "    %-9s %-3s mean %6s ps, early %6s, late %6s, %+.1f ps from the mean  %s" $clock $corner $mean $early $late $offset $pin]
}

puts ""
set missed 0
set verdict [expr {$share <= $area_limit_pct ? "met" : "missed"}]
incr missed [expr {$verdict eq "missed"}]
puts [format "limit: hold-fix cells take %.2f%% of the standard-cell area, at most %s%% (HOLD_FIX_MAX_PCT): %s" \
    $share $area_limit_pct $verdict]
set verdict [expr {$per_flop <= $scan_limit ? "met" : "missed"}]
incr missed [expr {$verdict eq "missed"}]
puts [format "limit: scan hops carry %.3f hold cells per flop (%d on %d flops), at most %s (SCAN_BUFFERS_PER_FLOP_MAX): %s" \
    $per_flop $scan_hold $flops $scan_limit $verdict]
if {$broken} {
    puts "hold breakdown: FAIL, the port registers' arrival is missing $broken times"
    exit 1
}
if {$missed} {
    puts "hold breakdown: FAIL, $missed of 2 limits missed"
    exit 1
}
puts [format "hold breakdown: hold cells take %.2f%% of the standard-cell area and %.3f per flop on the scan hops, within both limits" \
    $share $per_flop]
exit 0
