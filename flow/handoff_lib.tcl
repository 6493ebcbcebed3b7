# liberty timing model of the block for one mode at one corner
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_db $::env(BLOCK_ODB)
read_spef $::env(BLOCK_SPEF)

# The constraints are read without their driving cells, because the top drives every port with its own
# cell. Some timers count a driving cell into every arc of the model, and the resets' bound below is taken
# from this session's paths.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}

# ports whose paths are bounded without the clock latency
set unlatched {}
rename set_max_delay constraints_max_delay
proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {"-ignore_clock_latency" in $args && $from >= 0} {
        foreach object [lindex $args $from+1] {
            if {[sta::object_type $object] eq "Port"} {
                lappend ::unlatched [get_full_name $object]
            }
        }
    }
    tailcall constraints_max_delay {*}$args
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach command {set_driving_cell set_max_delay} {
    rename $command {}
    rename constraints_[string range $command 4 end] $command
}

# the top adds its own source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set model $::env(OUT_LIB)
write_timing_model -library_name wezen_ll_$::env(VIEW_NAME) -cell_name wezen_ll $model

# A check arc takes the clock latency in, which a top that bounds these ports with -ignore_clock_latency
# can't take out again, so it would gain that latency (180 to 250 ps at SS). Their setup and recovery tables
# are written again as the bound sees them, data delay and check alone at any clock transition, from the
# paths of this session, where every port has an ideal edge like the first row and column of the tables.
proc bound_without_latency {port} {
    set needed {}
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            if {![$end is_check] && ![$end is_path_delay]} {
                continue
            }
            set key [list [get_name [$end target_clk]] $edge]
            set time [sta::time_sta_ui [expr {[$end data_arrival_time] + [$end margin]}]]
            if {![dict exists $needed $key] || $time > [dict get $needed $key]} {
                dict set needed $key $time
            }
        }
    }
    return $needed
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    return $lines
}

set lines [read_lines $model]
set templates {}
foreach line $lines {
    regexp {^\s*lu_table_template\((\S+)\) \{} $line -> template
    if {[regexp {^\s*variable_1 : (\w+);} $line -> variable]} {
        dict set templates $template $variable
    }
}

set edited {}
set port ""
set needed {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {^\s*related_pin : "([^"]+)";} $line -> clock
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\) \{$} $line -> group name]} {
        set port [expr {$group eq "pin" && $name in $unlatched ? $name : ""}]
        if {$port ne ""} {
            set needed [bound_without_latency $port]
        }
    } elseif {$port ne "" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
        if {$type ni {setup_rising recovery_rising}} {
            error "$port, bounded without clock latency, has a $type arc to $clock"
        }
    } elseif {$port ne "" && [regexp {^\s*(rise|fall)_constraint\((\S+)\) \{$} $line -> edge template]} {
        if {![dict exists $needed [list $clock $edge]]} {
            error "$port has a $edge arc to $clock, but no path to it is bounded"
        }
        set last [lsearch -start $index -regexp $lines {\);$}]
        set rows [regexp -all -inline {"([^"]*)"} [join [lrange $lines $index+1 $last]]]
        set rows [lmap {quoted row} $rows { split $row , }]
        set first [lindex $rows 0 0]
        set shift [expr {[dict get $needed [list $clock $edge]] - $first}]
        if {$template eq "scalar" || [dict get $templates $template] eq "constrained_pin_transition"} {
            set rows [lmap row $rows { lrepeat [llength $row] [expr {[lindex $row 0] + $shift}] }]
        } else {
            set rows [lrepeat [llength $rows] [lmap value [lindex $rows 0] { expr {$value + $shift} }]]
        }
        set text [lmap row $rows { format {"%s"} [join [lmap value $row { format %.2f $value }] ,] }]
        lappend edited $line " values([join $text ",\\\n "]);"
        set index $last
        continue
    }
    lappend edited $line
}

set channel [open $model w]
puts $channel [join $edited \n]
close $channel
