read_db $::env(ODB)
set block [ord::get_db_block]

# the scan input of one flop well inside a chain is left open
set seen 0
foreach inst [$block getInsts] {
    set input [$inst findITerm SI]
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [$input getNet] eq "NULL"} {
        continue
    }
    if {[incr seen] == 1000} {
        $input disconnect
        puts "opened: SI of [$inst getName]"
        break
    }
}
if {$seen < 1000} {
    puts "fewer than 1000 scan flops"
    exit 1
}
write_db $::env(BAD_ODB)
