read_db $::env(ODB)
set db [ord::get_db]

# every LVT or RVT cell that has an SLVT twin takes it
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_[LR]$} $name _SL twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            $inst setDoNotTouch 0
            incr swapped [$inst swapMaster $twin]
        }
    }
}
puts "all SLVT: $swapped cells swapped"
write_db $::env(BAD_ODB)
