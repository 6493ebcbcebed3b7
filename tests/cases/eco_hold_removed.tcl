read_db $::env(ODB)
set block [ord::get_db_block]

# hold cells by the rule of scripts/hold_breakdown.tcl
proc hold_cell {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    expr {[regexp {^HB[0-9]} $master] || ([regexp {^(hold|eco_hold_)[0-9]+$} $name] && [regexp {^BUF} $master])}
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# the register input with the longest chain of hold cells right ahead of it
set best {}
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    set inst [$block findInst $inst]
    if {![hold_cell $inst]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads [sinks $net]
    if {[llength $loads] != 1 || [hold_cell [[lindex $loads 0] getInst]] || [llength [$net getBTerms]]} {
        continue
    }
    set chain [list $inst]
    while {1} {
        set driver [[[lindex $chain 0] findITerm A] getNet]
        set source [$driver getFirstOutput]
        if {$source eq "NULL" || ![hold_cell [$source getInst]] || [llength [sinks $driver]] != 1} {
            break
        }
        set chain [linsert $chain 0 [$source getInst]]
    }
    if {[llength $chain] > [llength [lindex $best 1]]} {
        set best [list [lindex $loads 0] $chain]
    }
}
if {![llength $best]} {
    error "no register input has a hold cell right ahead of it"
}

# the endpoint takes the chain's input net, and the chain goes
lassign $best endpoint chain
set name [string map {\\ {}} [[$endpoint getInst] getName]]/[[$endpoint getMTerm] getName]
set source [[[lindex $chain 0] findITerm A] getNet]
set masters [lmap inst $chain {[$inst getMaster] getName}]
$endpoint disconnect
foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
$endpoint connect $source
puts "removed [llength $chain] hold cells ([join $masters {, }]) ahead of $name"
set channel [open $::env(BAD_ENDPOINT) w]
puts $channel $name
close $channel
write_db $::env(BAD_ODB)
