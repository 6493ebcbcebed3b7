source $::env(FLOW_DIR)/lookup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)
set site_width [ord::dbu_to_microns [[find_site $::env(PLACE_SITE)] getWidth]]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] pin_offset tracks pin_pitch
set pin_offset [ord::dbu_to_microns $pin_offset]
set pin_pitch [ord::dbu_to_microns $pin_pitch]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# highest y at or below the given one that puts the macro's M4 pins on tracks
proc pins_on_track {master y} {
    upvar 1 pin_pitch pitch pin_offset offset
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [[lindex [$mterm getMPins] 0] getBBox]
            set centre [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
    return [expr {$offset - $centre + $pitch * floor(($y + $centre - $offset) / $pitch + 1e-6)}]
}

proc on_site {x} {
    upvar 1 site_width site
    return [expr {$site * round($x / $site)}]
}

# receive buffer: one bank is a pair of macros, mirrored so that both pin edges face the channel between them
set banks {}
foreach inst [macros_of fakeregfile_128x64] {
    dict lappend banks [join [lrange [split [$inst getName] ./] 0 end-1] .] $inst
}
set master [[lindex [dict values $banks] 0 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set pair_width [expr {2 * $width + $::env(BUFFER_CHANNEL)}]
set gap [expr {2 * $halo}]
set row_width [expr {[dict size $banks] * $pair_width + ([dict size $banks] - 1) * $gap}]
set x [on_site [expr {($core_x0 + $core_x1 - $row_width) / 2}]]
set y [pins_on_track $master [expr {$core_y1 - $height}]]
foreach bank [lsort -dictionary [dict keys $banks]] {
    lassign [dict get $banks $bank] west east
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $::env(BUFFER_CHANNEL)}] $y] -orientation R0 -exact
    set x [on_site [expr {$x + $pair_width + $gap}]]
}

# arbitration tables stacked in the north-east corner, pins facing west
set tables [macros_of fakeram7_64x28]
set master [[lindex $tables 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set x [expr {$site_width * floor(($core_x1 - $width) / $site_width)}]
set top $core_y1
foreach table $tables {
    set y [pins_on_track $master [expr {$top - $height}]]
    place_macro -macro_name [$table getName] -location [list $x $y] -orientation R0 -exact
    set top [expr {$y - 2 * $halo}]
}
