# Class of a standard cell for the power and area reports. The caller has read the Liberty, the
# database and the functional constraints, and defines give_up.
set class_rules {
    "hold cells: instances named hold<n> or eco_hold_<n> on a buffer master, and every delay cell (HB*), as the hold breakdown counts them"
    "spare cells: instances named spare_*"
    "clock tree: clock gates (ICG*), the clock muxes u_*_clock_mux.*, the shift-mode delay lines test_clock_delay_*, every clkbuf_* (the macro clock buffers among them), and any buffer or inverter whose output net is a clock net"
    "registers: sequential cells other than clock gates, and the lockup latches scan_lockup_*"
    "port buffers: buffers named input<n> or output<n> (port buffering) or port_buffer_* (the flow's port buffers)"
    "repair buffers: any other buffer or inverter that the repairs added (source TIMING in the database), and buffers or inverters named rebuffer*, split*, wire*, max_cap*, max_length*, place* or load_slew*, but not the inverters of remapped logic (remap*)"
    "logic: every other cell with signal pins, including tie cells and the logic that timing repair remapped (remap*)"
}
set cell_functions {}

proc has_signal_pins {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# {sequential buffer inverter} of a master, from its Liberty cell
proc cell_function {kind} {
    if {![dict exists $::cell_functions $kind]} {
        set cell [lindex [get_lib_cells -quiet */$kind] 0]
        if {$cell eq ""} {
            give_up "$kind has no Liberty cell"
        }
        dict set ::cell_functions $kind [list [get_property $cell is_sequential] \
            [get_property $cell is_buffer] [get_property $cell is_inverter]]
    }
    return [dict get $::cell_functions $kind]
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# macro, physical (taps, fillers, decaps), hold, spare, clock, register, port, repair or logic
proc cell_class {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {![has_signal_pins $master]} {
        return physical
    }
    set name [$inst getName]
    set kind [$master getName]

    if {[regexp {^HB[0-9]} $kind]} {
        return hold
    }
    if {[regexp {^(hold|eco_hold_)[0-9]+$} $name]} {
        if {![regexp {^BUF} $kind]} {
            give_up "$name is named as a hold cell but is a $kind"
        }
        return hold
    }
    if {[string match spare_* $name]} {
        return spare
    }

    if {[string match ICG* $kind] || [string match {u_*_clock_mux.*} $name]
        || [regexp {^(test_clock_delay_|clkbuf_)} $name]} {
        return clock
    }
    lassign [cell_function $kind] sequential buffer inverter
    if {($buffer || $inverter) && [drives_clock $inst]} {
        return clock
    }
    if {$sequential || [string match scan_lockup_* $name]} {
        return register
    }

    if {[regexp {^(input|output)[0-9]+$|^port_buffer_} $name]} {
        if {!$buffer} {
            give_up "$name is named as a port buffer but is a $kind"
        }
        return port
    }
    if {[regexp {^remap[0-9]} $name]} {
        return logic
    }
    if {($buffer || $inverter) && ([$inst getSourceType] eq "TIMING"
        || [regexp {^(rebuffer|split|wire|max_cap|max_length|place|load_slew)[0-9]} $name])} {
        return repair
    }
    return logic
}
