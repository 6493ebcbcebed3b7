# Nets of the scan enable at its own polarity: the port's net and every net that buffers, delay
# cells or an even number of inverters drive from it. The repairs buffer the tree with pairs of
# inverters too.
proc scan_enable_nets {} {
    if {[info exists ::scan_enable_nets]} {
        return $::scan_enable_nets
    }
    set block [ord::get_db_block]
    set bterm [$block findBTerm scan_en]
    set seen {}
    set found {}
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set todo [list [list [$bterm getNet] 0]]
        while {[llength $todo]} {
            lassign [lindex $todo 0] net inverted
            set todo [lrange $todo 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] $inverted
            if {!$inverted} {
                dict set found [$net getName] 1
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|HB|INV)} $master]} {
                    continue
                }
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend todo [list $out [expr {[string match INV* $master] ? !$inverted : $inverted}]]
                }
            }
        }
    }
    set ::scan_enable_nets $found
    return $found
}

# The chain input of a reset flop's scan multiplexer (AO22: A1 and A2, B1 and B2 each ANDed). It
# is stitched to B1 beside the scan enable on B2, and the layout's repairs may swap pins inside a
# pair or swap the pairs, so the chain input is the pin whose partner in its pair carries the scan
# enable. Returns the pin's name, or "" where no pair or more than one holds the scan enable.
proc scan_mux_chain_pin {mux} {
    set enable [scan_enable_nets]
    set found {}
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        set partner [$mux findITerm $second]
        set pin [$mux findITerm $first]
        if {$partner eq "NULL" || $pin eq "NULL" || [$partner getNet] eq "NULL"} {
            continue
        }
        if {[dict exists $enable [[$partner getNet] getName]] && !([$pin getNet] ne "NULL"
                && [dict exists $enable [[$pin getNet] getName]])} {
            lappend found $first
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Each chain is traced through the netlist from its scan input to its scan output, across buffers,
# inverters and delay cells, so the chains are judged on the layout rather than on the report.
proc chain_step {net} {
    set next {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend next [list "" $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
            lappend next [list $inst [[$inst findITerm QN] getNet]]
        } elseif {[string match *_scan_mux [$inst getName]] && $pin eq [scan_mux_chain_pin $inst]} {
            set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
            lappend next [list $flop [[$flop findITerm QN] getNet]]
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend next [list $inst [[$inst findITerm Q] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach item [chain_step [[$inst findITerm Y] getNet]] {
                lappend next $item
            }
        }
    }
    return $next
}

proc trace_chains {block} {
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set members {}
        set status ok
        while {$net ne "NULL" && $net ne $out_net} {
            set next [chain_step $net]
            if {[llength $next] != 1} {
                set status "broken after [llength $members] elements ([llength $next] successors of [$net getName])"
                break
            }
            lassign [lindex $next 0] inst net
            if {$inst eq ""} {
                break
            }
            lappend members $inst
            if {[llength $members] > 100000} {
                set status "loops"
                break
            }
        }
        if {$net eq "NULL"} {
            set status "ends on an unconnected output"
        } elseif {$status eq "ok" && $net ne $out_net} {
            set status "ends on [$net getName], not on scan_out\[$chain\]"
        }
        lappend chains [list $members $status]
    }
    return $chains
}

# flops left off the chains, each with its reason, from the scan insertion's report
proc listed_off_chain {report_file} {
    set listed {}
    set report [open $report_file]
    set inside 0
    foreach line [split [read $report] \n] {
        if {[regexp {^off chain (\d+)$} $line -> count]} {
            set inside 1
        } elseif {$inside && [regexp {^  (\S+) : (.+)$} $line -> name reason]} {
            dict set listed $name $reason
        } elseif {$inside && $line ne ""} {
            set inside 0
        }
    }
    close $report
    if {![info exists count]} {
        judge 0 "scan report $report_file has no off-chain section"
    } elseif {$count != [dict size $listed]} {
        judge 0 "scan report lists $count flops off the chains but names [dict size $listed]"
    }
    return $listed
}

# elements of each chain in the report, in chain order, as name, domain and edge or latch
proc reported_chains {report_file} {
    set chains {}
    set report [open $report_file]
    foreach line [split [read $report] \n] {
        if {[regexp {^chain (\d+) flops } $line -> chain]} {
            dict set chains $chain {}
        } elseif {[info exists chain] && [regexp {^  (\S+) (\S+) (H|L|latch)$} $line -> name domain kind]} {
            dict lappend chains $chain [list $name $domain $kind]
        } elseif {[string match {off chain *} $line]} {
            break
        }
    }
    close $report
    if {![dict size $chains]} {
        judge 0 "scan report $report_file lists no chain"
    }
    return $chains
}
