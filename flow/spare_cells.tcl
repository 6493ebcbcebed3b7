set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

set masters {}
foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_TIES)] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 961 "spare cell $name is not in the libraries"
    }
    dict set masters $name $master
}
lassign $::env(SPARE_TIES) tie_low tie_high

# nearest row position from which a cluster of the given width fits, on the site grid
proc row_spot {x y width} {
    set best ""
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set step [[$row getSite] getWidth]
        if {[$box dx] < $width} {
            continue
        }
        set spot_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set spot_x [expr {[$box xMin] + (($spot_x - [$box xMin]) / $step) * $step}]
        set distance [expr {abs($spot_x - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $spot_x [$box yMin] [$row getOrient]]
        }
    }
    return $best
}

# cluster sites: an even grid over the core
set sites {}
lassign $::env(SPARE_GRID) columns rows
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend sites grid [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}] \
            [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
    }
}

# more sites among the cells of each listed unit, one at the median of each slice of its cells
# taken from west to east
foreach {region prefix} $::env(SPARE_REGIONS) {
    set places {}
    foreach inst [$block getInsts] {
        if {[string first "$prefix." [$inst getName]] == 0 && [$inst isPlaced]} {
            lappend places [$inst getLocation]
        }
    }
    if {![llength $places]} {
        utl::error FLW 962 "no placed cell of $prefix for the spare region $region"
    }
    set places [lsort -integer -index 0 $places]
    set count $::env(SPARE_REGION_CLUSTERS)
    for {set slice 0} {$slice < $count} {incr slice} {
        set part [lrange $places [expr {$slice * [llength $places] / $count}] [expr {($slice + 1) * [llength $places] / $count - 1}]]
        set xs [lsort -integer [lmap place $part {lindex $place 0}]]
        set ys [lsort -integer [lmap place $part {lindex $place 1}]]
        set middle [expr {[llength $part] / 2}]
        lappend sites $region [lindex $xs $middle] [lindex $ys $middle]
    }
}

# Each cluster has a low and a high tie, so that an ECO finds either constant beside the spares.
# The NAND2 inputs rest on the high tie and all others on the low one, so neither tie is left
# without a load.
set width 0
dict for {name master} $masters {
    set count [llength [lsearch -all -exact [concat $::env(SPARE_CELLS) $::env(SPARE_TIES)] $name]]
    incr width [expr {$count * [$master getWidth]}]
}
set numbers {}
set placed 0
set area 0.0
foreach {region x y} $sites {
    set number [expr {[dict exists $numbers $region] ? [dict get $numbers $region] : 0}]
    dict set numbers $region [expr {$number + 1}]
    set cluster spare_$region$number
    lassign [row_spot $x $y $width] spot_x spot_y orient

    set low [odb::dbNet_create $block ${cluster}_low]
    set high [odb::dbNet_create $block ${cluster}_high]
    set slot 0
    foreach name [concat $::env(SPARE_TIES) $::env(SPARE_CELLS)] {
        set master [dict get $masters $name]
        set kind [string tolower [lindex [split $name _] 0]]
        set inst [odb::dbInst_create $block $master ${cluster}_${slot}_$kind]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {$name eq $tie_low} {
                $iterm connect $low
            } elseif {$name eq $tie_high} {
                $iterm connect $high
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {[string match NAND* $name] ? $high : $low}]
            }
        }
        $inst setOrient $orient
        $inst setLocation $spot_x $spot_y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set spot_x [expr {$spot_x + [$master getWidth]}]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr placed
        incr slot
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}
global_connect
utl::info FLW 960 [format "spares: %d cells in %d clusters (%s), %.2f um2" $placed [expr {[llength $sites] / 3}] \
    [join [lmap {region count} $numbers {string cat "$region $count"}] ", "] $area]
