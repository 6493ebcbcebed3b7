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

# The kit has no scan flop with a set or reset, so each such flop gets a multiplexer in front of
# its D, which takes SI while scan_en is high. The reset stays released in test mode, where every
# reset synchronizer's output is held high.
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
set scan_capture [odb::dbNet_create $block scan_en_n]
[$inverter findITerm Y] connect $scan_capture
set muxed 0
foreach inst [$block getInsts] {
    if {![string match {DFFASRHQN*} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set mux [odb::dbInst_create $block [$db findMaster [scan_mux_master]] ${name}_scan_mux]
    set muxed_data [odb::dbNet_create $block ${name}_scan_d]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $muxed_data
    [$mux findITerm Y] connect $muxed_data
    [$mux findITerm A1] connect $data
    [$mux findITerm A2] connect $scan_capture
    [$mux findITerm B1] connect $data
    [$mux findITerm B2] connect $scan_enable
    dict unset kept [[$inst getMaster] getName]
    incr muxed
}
utl::info FLW 906 "scan: $muxed flops with a set or reset take a scan multiplexer"
dict for {master count} $kept {
    utl::info FLW 904 "scan: $count $master have no scan twin and stay out of the chains"
}
