set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]

proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$pattern\$" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# pins in a row along one edge, from a start point at a fixed pitch
proc place_row {names edge start pitch} {
    upvar 1 die_x0 x0 die_y0 y0 die_x1 x1 die_y1 y1
    set position $start
    foreach name $names {
        switch $edge {
            south { set layer M5; set location [list $position $y0] }
            north { set layer M5; set location [list $position $y1] }
            west { set layer M4; set location [list $x0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# lanes on the south edge in lane order, each lane under its own quarter of the core
set lane_width [expr {($core_x1 - $core_x0) / 4}]
set lane_pitch [expr {10 * $track}]
foreach lane {0 1 2 3} {
    set names [concat [ports_like "rx_data$lane\\\[.*"] [ports_like rx_valid$lane] \
        [ports_like "tx_data$lane\\\[.*"] [ports_like tx_valid$lane]]
    set centre [expr {$core_x0 + ($lane + 0.5) * $lane_width}]
    set start [expr {$centre - ([llength $names] - 1) * $lane_pitch / 2}]
    place_row $names south $start $lane_pitch
}

# crossbar on the north edge, the receive stream above the buffer macros and the transmit stream east of it
set receive [ports_like {xbar_rx_.*}]
set transmit [concat [ports_like {xbar_tx_.*}] [ports_like xbar_link_up]]
set centre [expr {($die_x0 + $die_x1) / 2}]
set room [expr {$die_x1 - $centre - 2.0}]
set north_pitch [expr {$track * floor($room / (([llength $receive] + 1) / 2.0 + [llength $transmit]) / $track)}]
set start [expr {$centre - ([llength $receive] - 1) * $north_pitch / 2}]
place_row $receive north $start $north_pitch
place_row $transmit north [expr {$start + ([llength $receive] + 1) * $north_pitch}] $north_pitch

# clocks, resets and test on the west edge, lanes southmost
set west {}
foreach lane {0 1 2 3} {
    lappend west rx_clk$lane rx_rst_n$lane
}
lappend west tx_clk tx_rst_n core_clk core_rst_n test_clk test_mode scan_en
set west [concat $west [ports_like {scan_in.*}] [ports_like {scan_out.*}]]
set west_pitch [expr {$track * floor(($die_y1 - $die_y0) / ([llength $west] + 1) / $track)}]
place_row $west west [expr {$die_y0 + $west_pitch}] $west_pitch

# every port must have a pin by now
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 902 "port [$bterm getName] has no pin"
    }
}
