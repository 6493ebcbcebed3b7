read_db $::env(ODB)
set block [ord::get_db_block]

# the chain input of a flop's scan multiplexer is moved into the functional pair: its chain net
# goes to A1 and the functional data to B1, so the chain reaches the pair without the scan enable
set moved ""
foreach inst [$block getInsts] {
    if {![string match *_scan_mux [$inst getName]]} {
        continue
    }
    set chain_net [[$inst findITerm B1] getNet]
    set data_net [[$inst findITerm A1] getNet]
    if {$chain_net eq "NULL" || $data_net eq "NULL"} {
        continue
    }
    [$inst findITerm B1] disconnect
    [$inst findITerm A1] disconnect
    [$inst findITerm B1] connect $data_net
    [$inst findITerm A1] connect $chain_net
    set moved [$inst getName]
    break
}
if {$moved eq ""} {
    puts "no scan multiplexer could be changed"
    exit 1
}
puts "moved into the functional pair: $moved"
write_def $::env(BAD_DEF)
