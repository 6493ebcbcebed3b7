foreach file $::env(POWER_LIBERTY) {
    read_liberty $file
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Every cell with signal pins must have a power view, or its leakage would count as zero.
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [llength [get_lib_cells -quiet */[$master getName]]]} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set unlinked [$master getName] 1
        }
    }
}
if {[dict size $unlinked]} {
    error "no Liberty at $::env(POWER_CORNER) for [join [dict keys $unlinked] {, }]"
}

# default activity, which is enough for leakage
with_output_to_variable text {
    report_power -digits 5
}
set report [open $::env(POWER_REPORT).part w]
puts $report "session $::env(POWER_CORNER)"
puts $report "database $::env(POWER_ODB)"
set groups {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
        puts $report "power $group $internal $switching $leakage $total"
        dict set groups $group 1
    }
}
if {[dict size $groups] != 6} {
    error "report_power gave [dict size $groups] of 6 groups:\n$text"
}
puts $report "end"
close $report
file rename -force $::env(POWER_REPORT).part $::env(POWER_REPORT)
