source $::env(FLOW_DIR)/lookup.tcl

# every flop with a scan twin becomes it, with scan_en on SE and SI tied to D until the chains are stitched
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
            dict incr kept [$master getName]
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets D]
    incr swapped
}

utl::info FLW 903 "scan: $swapped flops take their scan twins"
dict for {master count} $kept {
    utl::info FLW 904 "scan: $count $master have no scan twin and stay out of the chains"
}
