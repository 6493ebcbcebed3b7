foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set db [ord::get_db]

# the worst setup path into a flop, whose LVT and SLVT cells take RVT
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
}
set worst ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path_end endpoint]
    if {![$endpoint is_top_level_port] && ![dict exists $latches [get_full_name [$endpoint instance]]]} {
        set worst $path_end
        break
    }
}
if {$worst eq ""} {
    error "no setup path ends at a flop"
}
set endpoint [get_property $worst endpoint]
set pin [get_full_name $endpoint]
set before [get_property $worst slack]
set slowed {}
foreach point [get_property $worst points] {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port] || [get_property $point_pin direction] ne "output"} {
        continue
    }
    set inst [sta::sta_to_db_inst [$point_pin instance]]
    if {[regsub {_(L|SL)$} [[$inst getMaster] getName] _R twin_name] && [$db findMaster $twin_name] ne "NULL"} {
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $twin_name]
        lappend slowed [$inst getName]
    }
}
if {[llength $slowed] < 3} {
    error "only [llength $slowed] LVT or SLVT cells on the path to $pin"
}
set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
puts [format "slowed: %d cells on the path to %s take RVT, setup slack %.1f ps before, %.1f after" \
    [llength $slowed] $pin $before $after]
set channel [open $::env(BAD_ENDPOINT) w]
puts $channel $pin
close $channel
write_db $::env(BAD_ODB)
