read_db $::env(ODB)
set block [ord::get_db_block]

# a flop with a reset is taken out of its chain: its neighbours are joined around it, and its
# multiplexer takes the functional data on both inputs, as before stitching
set bypassed ""
foreach inst [$block getInsts] {
    if {![string match *_scan_mux [$inst getName]]} {
        continue
    }
    set flop [$block findInst [string range [$inst getName] 0 end-9]]
    set chain_in [[$inst findITerm B1] getNet]
    set chain_out [[$flop findITerm QN] getNet]
    set next {}
    foreach iterm [$chain_out getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "B1" && [string match *_scan_mux [[$iterm getInst] getName]])} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        continue
    }
    set successor [lindex $next 0]
    $successor disconnect
    $successor connect $chain_in
    [$inst findITerm B1] disconnect
    [$inst findITerm B1] connect [[$inst findITerm A1] getNet]
    set bypassed [$flop getName]
    break
}
if {$bypassed eq ""} {
    puts "no flop with a reset could be taken off a chain"
    exit 1
}
puts "bypassed: $bypassed"
write_def $::env(BAD_DEF)
