# a spare lost, as a buffer removal would take it, and another taken off its tie with no load
read_db $::env(ODB)
set block [ord::get_db_block]

# the database keeps a kept cell and its nets from edits, so both are released first
proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

set lost ""
set loose ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$lost eq "" && [string match spare_*_nand2x1 $name]} {
        set lost $name
        release $inst
        odb::dbInst_destroy $inst
    } elseif {$loose eq "" && [string match spare_*_nor2x1 $name] && [[$inst findITerm Y] getNet] eq "NULL"} {
        set loose $name
        release $inst
        [$inst findITerm A] disconnect
    }
}
if {$lost eq "" || $loose eq ""} {
    error "no free NAND2 and NOR2 spares to damage"
}
puts "removed $lost"
puts "loosened $loose/A"
write_db $::env(BAD_ODB)
