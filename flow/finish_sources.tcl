# IR-drop feed points for the sign-off configuration, printed as its [power] sources: one on each
# M7 strap where the top's M8 straps cross it. The top's straps are taken every 10.8 um for each
# net, VSS half a pitch above VDD.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set pitch 10.8

foreach {name offset} {VDD 0.25 VSS 0.75} {
    set centres {}
    set bottom inf
    set top -inf
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set bottom [expr {min($bottom, [ord::dbu_to_microns [$box yMin]])}]
                set top [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
            }
        }
    }

    # crossings on the straps' length only, where a top strap can land
    set rows {}
    for {set y [expr {$offset * $pitch}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        if {$y > $bottom} {
            lappend rows [format "    %s," [join [lmap x [lsort -real -unique $centres] {format {["M7", %.3f, %.2f]} $x $y}] ", "]]
        }
    }
    puts "sources.$name = \["
    puts [join $rows "\n"]
    puts "\]"
}
