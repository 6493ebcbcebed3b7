# scan twin of a flop master, empty where the kit has none
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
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
