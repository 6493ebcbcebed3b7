# scan twin of a flop master, empty where the kit has none
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}

# the multiplexer in front of a flop with a set or reset, B1 from the chain, A1 from the logic
proc scan_mux_master {} {
    return AO22x1_ASAP7_75t_L
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    utl::error FLW 905 "no site $name"
}
