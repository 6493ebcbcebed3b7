set groups {clock register combinational hold spare}
set labels {
    clock "clock tree"
    register "registers"
    combinational "combinational logic"
    hold "hold cells"
    spare "spare cells"
}
set group_of {
    clock clock register register logic combinational repair combinational port combinational
    hold hold spare spare
}
set annotated_min_pct 90.0

proc give_up {what} {
    puts "power FAIL: $what"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [env_or POWER_CORNER TT]
set analysis [env_or POWER_ANALYSIS power]
if {$corner ni {SS TT FF}} {
    give_up "corner $corner is none of SS, TT and FF"
}
if {$analysis ni {power leakage}} {
    give_up "analysis $analysis is neither power nor leakage"
}
set required {ODB LIB_DIR FUNC_SDC}
if {$analysis eq "power"} {
    lappend required SPEF ACTIVITY
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    if {$name ne "LIB_DIR" && ![file readable $::env($name)]} {
        give_up "$name $::env($name) cannot be read"
    }
}

# Liberty of one corner
set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_2*]]
        if {![llength $files]} {
            give_up "no $kind $vt Liberty at $corner in $::env(LIB_DIR)"
        }
        lappend libraries [lindex $files 0]
    }
}
lappend libraries $::env(LIB_DIR)/fakeregfile_128x64.lib $::env(LIB_DIR)/fakeram7_64x28.lib
foreach library $libraries {
    if {![file readable $library]} {
        give_up "$library cannot be read"
    }
    read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(FUNC_SDC)
if {$analysis eq "power"} {
    if {[catch {read_spef $::env(SPEF)} message]} {
        give_up "$::env(SPEF) cannot be read: $message"
    }
    set scope [env_or ACTIVITY_SCOPE wezen_ll_tb/dut]
    if {[catch {read_saif -scope $scope $::env(ACTIVITY)} message]} {
        give_up "$::env(ACTIVITY) cannot be read under $scope: $message"
    }
}
source [file join [file dirname [info script]] cell_classes.tcl]
set scene [sta::cmd_scene]

# power of every instance by group, and the activity of every driver pin
set sums {}
foreach group [concat $groups macro] {
    dict set sums $group {0 0.0 0.0 0.0 0.0}
}

# A driver pin takes its activity from the run, or from a clock's definition where one is
# defined on it. Any other source (propagated, global, default) means the run did not name it.
set annotated 0
set from_clock 0
set unannotated {}
proc count_activity {pin} {
    switch -- [lindex [get_property $pin activity] 2] {
        saif - vcd - user { incr ::annotated }
        clock { incr ::from_clock }
        default { lappend ::unannotated [get_full_name $pin] }
    }
}
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set class [cell_class $db_inst]
    if {$class eq "physical"} {
        continue
    }
    if {[$inst liberty_cell] eq "NULL"} {
        give_up "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
    }
    set group [expr {$class eq "macro" ? "macro" : [dict get $group_of $class]}]
    lassign [dict get $sums $group] count internal switching leakage total
    lassign [sta::instance_power $inst $scene] cell_internal cell_switching cell_leakage cell_total
    dict set sums $group [list [incr count] [expr {$internal + $cell_internal}] \
        [expr {$switching + $cell_switching}] [expr {$leakage + $cell_leakage}] [expr {$total + $cell_total}]]

    if {$analysis eq "power"} {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[$pin net] ne "NULL"} {
                count_activity $pin
            }
        }
    }
}
if {$analysis eq "power"} {
    foreach port [all_inputs] {
        count_activity $port
    }
}

set standard {0 0.0 0.0 0.0 0.0}
foreach group $groups {
    set standard [lmap a $standard b [dict get $sums $group] {expr {$a + $b}}]
}
if {[lindex $standard 0] == 0} {
    give_up "no standard cells in $::env(ODB)"
}
if {[lindex $standard 4] <= 0 || ($analysis eq "power" && [lindex $standard 2] <= 0)} {
    give_up "standard-cell power is zero at $corner"
}

puts "database: $::env(ODB)"
if {$analysis eq "power"} {
    puts "session: power at $corner, parasitics $::env(SPEF)"
    set nets [expr {$annotated + $from_clock + [llength $unannotated]}]
    set share [expr {$nets ? 100.0 * ($annotated + $from_clock) / $nets : 0.0}]
    puts [format "activity: %s, scope %s" $::env(ACTIVITY) $scope]
    puts [format "activity: %d driven nets, %d annotated from the run, %d from a clock's definition, %d not annotated (%.2f%% annotated)" \
        $nets $annotated $from_clock [llength $unannotated] $share]
    foreach pin [lrange $unannotated 0 9] {
        puts "  not annotated: $pin"
    }
    if {$share < $annotated_min_pct} {
        give_up [format "only %.2f%% of the driven nets are annotated from %s, at least %s%% needed" \
            $share $::env(ACTIVITY) $annotated_min_pct]
    }
} else {
    puts "session: leakage at $corner, no activity"
}
foreach rule $class_rules {
    puts "rule: $rule"
}
puts "rule: combinational logic is the logic, repair buffer and port buffer classes of the area report"

set rows {}
foreach group $groups {
    lappend rows [list $group [dict get $labels $group] {*}[dict get $sums $group]]
}
lappend rows [list standard "standard cells" {*}$standard]
lappend rows [list macro "macros (apart)" {*}[dict get $sums macro]]
if {$analysis eq "power"} {
    set format "%-22s %7s %12s %13s %11s %10s %8s"
    puts [format $format group cells "internal mW" "switching mW" "leakage uW" "total mW" "% total"]
    foreach row $rows {
        lassign $row key label count internal switching leakage total
        set share -
        if {$key ne "macro"} {
            set share [format %.2f [expr {100.0 * $total / [lindex $standard 4]}]]
        }
        puts [format $format $label $count [format %.4f [expr {1e3 * $internal}]] \
            [format %.4f [expr {1e3 * $switching}]] [format %.2f [expr {1e6 * $leakage}]] \
            [format %.4f [expr {1e3 * $total}]] $share]
    }
} else {
    set format "%-22s %7s %11s %8s"
    puts [format $format group cells "leakage uW" "% total"]
    foreach row $rows {
        lassign $row key label count internal switching leakage total
        set share -
        if {$key ne "macro"} {
            set share [format %.2f [expr {100.0 * $leakage / [lindex $standard 3]}]]
        }
        puts [format $format $label $count [format %.2f [expr {1e6 * $leakage}]] $share]
    }
}

if {[info exists ::env(POWER_CSV)] && $::env(POWER_CSV) ne ""} {
    set csv [open $::env(POWER_CSV) w]
    puts $csv "analysis,corner,group,cells,internal_mw,switching_mw,leakage_uw,total_mw"
    foreach row $rows {
        lassign $row key label count internal switching leakage total
        if {$analysis eq "power"} {
            puts $csv [format "%s,%s,%s,%d,%.6f,%.6f,%.4f,%.6f" $analysis $corner $key $count \
                [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e6 * $leakage}] [expr {1e3 * $total}]]
        } else {
            puts $csv [format "%s,%s,%s,%d,,,%.4f," $analysis $corner $key $count [expr {1e6 * $leakage}]]
        }
    }
    close $csv
}

# the limit of this session
if {$analysis eq "power"} {
    lassign [list POWER_${corner}_MAX_MW "standard-cell power at $corner" [expr {1e3 * [lindex $standard 4]}] mW] \
        variable label value unit
} else {
    lassign [list LEAKAGE_${corner}_MAX_UW "standard-cell leakage at $corner" [expr {1e6 * [lindex $standard 3]}] uW] \
        variable label value unit
}
set summary [format "%s %.4f %s" $label $value $unit]
if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set limit $::env($variable)
    if {![string is double -strict $limit]} {
        give_up "$variable is not a number: $limit"
    }
    set verdict [expr {$value <= $limit ? "met" : "missed"}]
    puts "limit: $summary, $verdict (at most $limit, $variable)"
    if {$verdict eq "missed"} {
        puts "power groups: FAIL, $label over its limit"
        exit 1
    }
}
puts "power groups: $summary, macros apart"
exit 0
