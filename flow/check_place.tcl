set failures {}
proc fail {what} {
    lappend ::failures $what
    puts "check FAIL: $what"
}

foreach lib $::env(SLOW_LIBERTY) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# every query of the constraints must find something
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [strict_QUERY {*}$args]
        if {[llength $found] == 0} {
            fail "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query $queries {
    rename $query {}
    rename strict_$query $query
}

# endpoints, clocks and loops
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
    puts $gaps
    fail "constraints leave gaps"
}

# macros inside the core, on the manufacturing grid and apart
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
puts "check macros: [llength $macros]"

# every supply pin on its supply net, and each grid whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open_supplies
            }
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins are not on their supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    }
}
if {[catch {check_placement} message]} {
    fail "placement: $message"
}

# cells and threshold mix
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "check cells: %d standard cells of %.1f um2 without taps, %.1f%% SLVT" $cells $area $share]
if {$share > 35.0} {
    fail [format "SLVT share %.1f%% is over 35%%" $share]
}

# timing at the slow corner, clocks still ideal
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_timing.rpt
set targets {core_clk -47 tx_clk -62 rx_clk0 -62 rx_clk1 -62 rx_clk2 -62 rx_clk3 -62}
report_checks -path_delay max -group_path_count 5 -format end > $report
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set paths [find_timing_paths -path_group $clock -path_delay max -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set target [dict get $targets $clock]
    set verdict [expr {$slack ne "none" && $slack >= $target ? "met" : "missed"}]
    puts "timing $clock: worst setup slack $slack ps, target $target ps, $verdict"
    report_checks -path_group $clock -path_delay max -fields {fanout cap slew} >> $report
}
report_tns >> $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: constraints, macros and supplies clean"
