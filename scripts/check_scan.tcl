set failures 0
proc judge {ok what} {
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

foreach name {LEF_FILES SCAN_DEF SCAN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach name {SCAN_DEF SCAN_REPORT} {
    if {![file readable $::env($name)]} {
        puts "FAIL  $::env($name) cannot be read"
        exit 1
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(SCAN_DEF)
source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]

# clock domain of a clock net, traced back through the tree and clock gates to its test clock mux
proc clock_domain {net} {
    if {$net eq "NULL"} {
        return ""
    }
    if {[info exists ::domain_of($net)]} {
        return $::domain_of($net)
    }
    set domain ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_(\w+)_clock_mux\.} [$inst getName] -> mux_domain]} {
            set domain $mux_domain
        } elseif {[string match {ICG*} $master]} {
            set domain [clock_domain [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set domain [clock_domain [[$inst findITerm A] getNet]]
        }
    }
    set ::domain_of($net) $domain
    return $domain
}

set reported [reported_chains $::env(SCAN_REPORT)]
set listed [listed_off_chain $::env(SCAN_REPORT)]
set reported_latches 0
dict for {chain elements} $reported {
    incr reported_latches [llength [lsearch -all -index 2 $elements latch]]
}

# each chain against the report, element by element, and its changes of clock domain
set chains [trace_chains $block]
judge [expr {[llength $chains] == 8 && [dict size $reported] == 8}] \
    "[llength $chains] chains from the scan ports, [dict size $reported] in the report (8)"
set on_chain {}
set lengths {}
set latches 0
set chain 0
foreach entry $chains {
    lassign $entry members status
    judge [expr {$status eq "ok"}] "chain $chain from scan_in to scan_out: [llength $members] elements, $status"

    set names [lmap inst $members {$inst getName}]
    set expected {}
    if {[dict exists $reported $chain]} {
        set expected [lmap element [dict get $reported $chain] {lindex $element 0}]
    }
    set index 0
    while {$index < [llength $names] && [lindex $names $index] eq [lindex $expected $index]} {
        incr index
    }
    set same [expr {$index == [llength $names] && $index == [llength $expected]}]
    judge $same [format "chain %d as in the final report: %d elements traced, %d reported%s" $chain \
        [llength $names] [llength $expected] [expr {$same ? "" : ", first difference at element $index"}]]

    # a chain changes domain only after a lockup latch clocked by the domain that it leaves
    set flops 0
    set unlatched {}
    set previous ""
    set previous_domain ""
    foreach inst $members {
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
            lappend unlatched "[$inst getName] has no clock"
        } elseif {$previous ne "" && $domain ne $previous_domain && ![string match scan_lockup_* [$previous getName]]} {
            lappend unlatched "[$previous getName] ($previous_domain) to [$inst getName] ($domain)"
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            incr latches
            if {$previous ne "" && $domain ne $previous_domain} {
                lappend unlatched "[$inst getName] is not clocked by $previous_domain"
            }
        } else {
            dict lappend on_chain [$inst getName] $chain
            incr flops
        }
        set previous $inst
        set previous_domain $domain
    }
    judge [expr {[llength $unlatched] == 0}] [string trim "chain $chain changes domain only through lockup latches ([llength $unlatched] amiss) [lrange $unlatched 0 2]"]
    if {[llength $members] && [string match {*stage1*} [[lindex $members end] getName]]} {
        judge 0 "chain $chain ends on a synchronizer's first stage, [[lindex $members end] getName]"
    }
    lappend lengths $flops
    incr chain
}
judge [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] \
    "chain lengths balanced within 2 flops ([lsort -integer -unique $lengths])"
judge [expr {$latches == $reported_latches}] "$latches lockup latches on the chains, $reported_latches in the report"

# every flop on exactly one chain, or listed off with its reason
set all_flops 0
set unlisted {}
set repeated {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    incr all_flops
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
        if {[llength [dict get $on_chain $name]] > 1} {
            lappend repeated $name
        }
    } elseif {![dict exists $listed $name]} {
        lappend unlisted $name
    }
}
judge [expr {[llength $unlisted] == 0 && [llength $repeated] == 0}] \
    [string trim [format "every flop on exactly one chain or listed with its reason: %d flops, %d on chains, %d listed off, %d on none, %d on several %s %s" \
    $all_flops [dict size $on_chain] [dict size $listed] [llength $unlisted] [llength $repeated] [lrange $unlisted 0 2] [lrange $repeated 0 2]]]

if {$failures} {
    puts "scan trace: $failures failed"
    exit 1
}
puts "scan trace: all passed"
