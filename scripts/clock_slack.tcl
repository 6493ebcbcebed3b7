set domains {
    func {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
    shift {test_clk}
}
set corners {SS TT FF}
set setup_corner SS
set path_clock core_clk
set path_count 5

proc give_up {what} {
    puts "records FAIL: $what"
    exit 1
}

proc required_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            give_up "$name is not set"
        }
    }
}

# table of all sessions
if {[info exists ::env(RECORD_TABLE)]} {
    required_env {RECORD_FILES RECORD_CSV}
    set records {}
    foreach mode [dict keys $domains] {
        foreach corner $corners {
            set file [lsearch -inline -glob $::env(RECORD_FILES) */${mode}_$corner.txt]
            if {$file eq "" || ![file readable $file]} {
                give_up "no session record for $mode at $corner among $::env(RECORD_FILES)"
            }
            set channel [open $file]
            set lines [split [string trim [read $channel]] \n]
            close $channel
            if {[lindex $lines end] ne [list done $mode $corner]} {
                give_up "$file is not a finished session of $mode at $corner"
            }
            foreach line [lrange $lines 0 end-1] {
                lappend records $line
            }
        }
    }

    proc pick {records args} {
        set found {}
        foreach record $records {
            set match 1
            foreach {index value} $args {
                if {[lindex $record $index] ne $value} {
                    set match 0
                }
            }
            if {$match} {
                lappend found $record
            }
        }
        return $found
    }

    proc ps {value} {
        expr {$value eq "-" ? "none" : [format %.1f $value]}
    }

    proc csv_cell {value} {
        if {$value eq "-"} {
            return ""
        }
        if {[regexp {[,"]} $value]} {
            return "\"[string map {\" \"\"} $value]\""
        }
        return $value
    }

    proc list_table {title columns rows} {
        set text ".. list-table:: $title\n   :header-rows: 1\n\n"
        foreach row [linsert $rows 0 $columns] {
            set first 1
            foreach cell $row {
                append text [expr {$first ? "   * - " : "     - "}] $cell \n
                set first 0
            }
        }
        return $text
    }

    # setup by capture clock
    set rows {}
    set csv {}
    foreach mode [dict keys $domains] {
        foreach clock [dict get $domains $mode] {
            set registers [pick $records 0 setup 1 registers 2 $mode 4 $clock]
            if {[llength $registers] != 1} {
                give_up "[llength $registers] register records for $clock in $mode"
            }
            lassign [lindex $registers 0] - - - - - period worst tns endpoints failing start end
            set row [list $clock $mode [format %.0f $period] [ps $worst] [ps $tns] "$failing of $endpoints"]
            lappend csv [list setup_registers $mode $setup_corner $clock $worst $tns $endpoints $failing $start $end]
            foreach side {inputs outputs} {
                set ports [pick $records 0 setup 1 $side 2 $mode 4 $clock]
                if {[llength $ports]} {
                    lassign [lindex $ports 0] - - - - - - worst tns endpoints failing start end
                    lappend row [ps $worst] [ps $tns]
                    lappend csv [list setup_$side $mode $setup_corner $clock $worst $tns $endpoints $failing $start $end]
                } else {
                    lappend row none none
                }
            }
            lappend rows $row
        }
    }
    set table [list_table "Setup at $setup_corner by capture clock (ps), register paths apart from ports and lockup latches" \
        {clock mode period "worst slack" TNS failing "from inputs, worst" "from inputs, TNS" "to outputs, worst" "to outputs, TNS"} $rows]

    # lockup latches by clock
    set rows {}
    foreach mode [dict keys $domains] {
        set latches [pick $records 0 latch 2 $mode]
        set clocks [lsort -unique [lmap latch $latches {lindex $latch 4}]]
        foreach clock $clocks {
            set borrowed {}
            set after {}
            foreach latch [pick $latches 4 $clock] {
                lassign $latch - - - - - name borrow limit slack_in slack_out
                lappend borrowed $borrow
                if {$slack_out ne "-"} {
                    lappend after $slack_out
                }
                lappend csv [list lockup_latch $mode $setup_corner $clock $slack_in - - - - $name $borrow $slack_out]
            }
            set most [tcl::mathfunc::max {*}$borrowed]
            set worst_after [expr {[llength $after] ? [tcl::mathfunc::min {*}$after] : "-"}]
            lappend rows [list $clock $mode [llength $borrowed] [ps $most] [ps $worst_after]]
        }
    }
    append table \n [list_table "Lockup latches at $setup_corner (ps)" \
        {"latch clock" mode latches "most time borrowed" "worst slack after the latch"} $rows]

    # hold by mode and corner
    set rows {}
    foreach mode [dict keys $domains] {
        foreach corner $corners {
            set hold [pick $records 0 hold 2 $mode 3 $corner]
            if {[llength $hold] != 1} {
                give_up "[llength $hold] hold records for $mode at $corner"
            }
            lassign [lindex $hold 0] - - - - - worst tns endpoints failing end
            lappend rows [list $mode $corner [ps $worst] [ps $tns] "$failing of $endpoints" "``$end``"]
            lappend csv [list hold $mode $corner - $worst $tns $endpoints $failing - $end]
        }
    }
    append table \n [list_table "Hold by mode and corner (ps), every endpoint but asynchronous pins" \
        {mode corner "worst slack" TNS failing "worst endpoint"} $rows]

    # worst paths of one clock
    set paths [lsort -integer -index 5 [pick $records 0 path 2 func 4 $path_clock]]
    if {[llength $paths] == 0} {
        give_up "no $path_clock paths recorded"
    }
    set rows {}
    foreach path $paths {
        lassign $path - - - - - rank slack start start_unit end end_unit
        lappend rows [list $rank [ps $slack] "``$start``" $start_unit "``$end``" $end_unit]
        lappend csv [list path func $setup_corner $path_clock $slack - - - $start $end - - $rank $start_unit $end_unit]
    }
    append table \n [list_table "Worst $path_clock register paths, setup at $setup_corner in func mode (ps)" \
        {rank slack startpoint unit endpoint unit} $rows]

    set channel [open $::env(RECORD_TABLE) w]
    puts -nonewline $channel $table
    close $channel

    set channel [open $::env(RECORD_CSV) w]
    puts $channel "section,mode,corner,clock,slack_ps,tns_ps,endpoints,failing,startpoint,endpoint,borrowed_ps,slack_after_latch_ps,rank,start_unit,end_unit"
    foreach row $csv {
        set row [lrange [concat $row {- - - - - - - - - - - - - - -}] 0 14]
        puts $channel [join [lmap cell $row {csv_cell $cell}] ,]
    }
    close $channel
    puts $table
    puts "records: [llength $csv] rows in $::env(RECORD_TABLE) and $::env(RECORD_CSV)"
    exit 0
}

# one mode at one corner
required_env {ODB SPEF SDC LIBERTY RECORD_MODE RECORD_CORNER RECORD_FILE}
set mode $::env(RECORD_MODE)
set corner $::env(RECORD_CORNER)
if {![dict exists $domains $mode] || $corner ni $corners} {
    give_up "unknown mode $mode or corner $corner"
}
foreach name {ODB SPEF SDC} {
    if {![file readable $::env($name)]} {
        give_up "$name $::env($name) cannot be read"
    }
}

# every kind of cell library of the corner, and the macros
foreach vt {LVT SLVT RVT} {
    foreach kind {SEQ INVBUF SIMPLE AO OA} {
        if {![llength [lsearch -all -glob $::env(LIBERTY) */asap7sc7p5t_${kind}_${vt}_${corner}_*]]} {
            give_up "no $kind $vt Liberty for corner $corner"
        }
    }
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    if {![llength [lsearch -all -glob $::env(LIBERTY) */$macro.lib]]} {
        give_up "no Liberty for the macro $macro"
    }
}
foreach library $::env(LIBERTY) {
    if {![file readable $library]} {
        give_up "$library cannot be read"
    }
    if {![regexp "_${corner}_|/fake" $library]} {
        give_up "$library is not of corner $corner"
    }
    read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

# every cell with signal pins needs a timing view
set unlinked {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend unlinked $master
                break
            }
        }
    }
}
if {[llength $unlinked]} {
    give_up "no timing view at $corner for [join $unlinked {, }]"
}

# The parasitics go in before the constraints, so that the port budgets of the constraints
# take their reference pins from the extracted clock trees.
read_spef $::env(SPEF)

# A driven net without parasitics means that the file belongs to another database. Undriven
# outputs (spare half-adder carries) have none anyway.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    give_up "the parasitic annotation report cannot be read:\n$annotation"
}
set bare {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
}
if {[llength $bare]} {
    give_up "$::env(SPEF) has no parasitics for [llength $bare] driven nets, such as that of [lindex $bare 0]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach clock [dict get $domains $mode] {
    if {![llength [get_clocks -quiet $clock]]} {
        give_up "clock $clock is not defined by $::env(SDC)"
    }
}

set output [open $::env(RECORD_FILE).part w]

proc first_level {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    regexp {^[^./]+} $name unit
    return $unit
}

proc owner {pin} {
    set name [get_full_name $pin]
    expr {[string first / $name] < 0 ? $name : [string range $name 0 [string last / $name]-1]}
}

proc clock_name {path_end} {
    set clock [get_property $path_end endpoint_clock]
    expr {$clock eq "" ? "unclocked" : [get_name $clock]}
}

# {clock {worst tns endpoints failing start end}} of a set of path ends
proc summary {path_ends} {
    set result {}
    foreach path_end $path_ends {
        set clock [clock_name $path_end]
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            give_up "setup slack '$slack' of a path to [get_full_name [get_property $path_end endpoint]]"
        }
        if {![dict exists $result $clock]} {
            dict set result $clock [list $slack 0.0 0 0 - -]
        }
        lassign [dict get $result $clock] worst tns endpoints failing start end
        incr endpoints
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
        if {$slack <= $worst} {
            set worst $slack
            set start [owner [get_property $path_end startpoint]]
            set end [owner [get_property $path_end endpoint]]
        }
        dict set result $clock [list $worst $tns $endpoints $failing $start $end]
    }
    return $result
}

set async_pins {}
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}
set latches [all_registers -level_sensitive]
set latch_names {}
foreach latch $latches {
    dict set latch_names [get_full_name $latch] 1
}
set register_clock_pins [all_registers -edge_triggered -clock_pins]
set register_data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {![dict exists $async_pins [get_full_name $pin]]} {
        lappend register_data_pins $pin
    }
}

# clock gates are no registers to the timer, but their enables end register paths
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend register_data_pins $pin
    }
}
set latch_data_pins {}
foreach pin [all_registers -level_sensitive -data_pins] {
    dict set latch_data_pins [owner $pin] $pin
}
set latch_enable_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_enable_pins [owner $pin] $pin
}
set many 1000000

if {$corner eq $setup_corner} {
    # flops, macros and clock gates, without lockup latches
    set path_ends [find_timing_paths -path_delay max -from $register_clock_pins -to $register_data_pins \
        -group_path_count $many -endpoint_path_count 1]
    foreach path_end $path_ends {
        foreach side {startpoint endpoint} {
            if {[dict exists $latch_names [owner [get_property $path_end $side]]]} {
                give_up "a register path has the lockup latch [owner [get_property $path_end $side]] as its $side"
            }
        }
    }
    set registers [summary $path_ends]
    foreach clock [dict get $domains $mode] {
        if {![dict exists $registers $clock]} {
            give_up "clock $clock captures no path between flops or macros in $mode"
        }
        set period [get_property [get_clocks $clock] period]
        puts $output [list setup registers $mode $corner $clock $period {*}[dict get $registers $clock]]
    }

    if {$mode eq "func"} {
        set worst_paths {}
        foreach path_end $path_ends {
            if {[clock_name $path_end] eq $path_clock} {
                lappend worst_paths [list [get_property $path_end slack] $path_end]
            }
        }
        set rank 0
        foreach item [lrange [lsort -real -index 0 $worst_paths] 0 $path_count-1] {
            lassign $item slack path_end
            set start [get_property $path_end startpoint]
            set end [get_property $path_end endpoint]
            puts $output [list path worst $mode $corner $path_clock [incr rank] $slack \
                [owner $start] [first_level $start] [owner $end] [first_level $end]]
        }
    }

    # ports
    set inputs [summary [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $register_data_pins \
        -group_path_count $many -endpoint_path_count 1]]
    set outputs [summary [find_timing_paths -path_delay max -from $register_clock_pins -to [all_outputs] \
        -group_path_count $many -endpoint_path_count 1]]
    foreach {side found} [list inputs $inputs outputs $outputs] {
        dict for {clock figures} $found {
            puts $output [list setup $side $mode $corner $clock - {*}$figures]
        }
    }

    # lockup latches: time borrowed at the latch and slack of the path it launches
    foreach latch $latches {
        set name [get_full_name $latch]
        if {![dict exists $latch_data_pins $name] || ![dict exists $latch_enable_pins $name]} {
            give_up "the lockup latch $name has no data or enable pin"
        }
        set data_pin [dict get $latch_data_pins $name]
        with_output_to_variable report {report_checks -path_delay max -to $data_pin -format full -no_line_splits -digits 3}
        if {![regexp {Endpoint: \S+ \([^)]*clocked by (\S+)\)} $report -> clock]
            || ![regexp {\n\s*actual time borrow\s+(-?[0-9.]+)} $report -> borrow]
            || ![regexp {\n\s*max time borrow\s+(-?[0-9.]+)} $report -> limit]
            || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack_in]} {
            give_up "the report of the path to $name has no clock, time borrowed or slack:\n$report"
        }
        set after [find_timing_paths -path_delay max -from [dict get $latch_enable_pins $name] -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack]
        set slack_out [expr {[llength $after] ? [get_property [lindex $after 0] slack] : "-"}]
        puts $output [list latch lockup $mode $corner $clock $name $borrow $limit $slack_in $slack_out]
    }
}

# hold, one session per corner
set path_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count $many -endpoint_path_count 1] {
    if {![dict exists $async_pins [get_full_name [get_property $path_end endpoint]]]} {
        lappend path_ends $path_end
    }
}
if {![llength $path_ends]} {
    give_up "no hold paths in $mode at $corner"
}
set worst 0
set tns 0.0
set failing 0
set end -
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        give_up "hold slack '$slack' of a path to [get_full_name [get_property $path_end endpoint]]"
    }
    if {$end eq "-" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path_end endpoint]]
    }
    if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
    }
}
puts $output [list hold all $mode $corner - $worst $tns [llength $path_ends] $failing $end]

puts $output [list done $mode $corner]
close $output
file rename -force $::env(RECORD_FILE).part $::env(RECORD_FILE)
puts "records: $mode at $corner written to $::env(RECORD_FILE)"
exit 0
