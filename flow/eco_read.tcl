# A session's report as a dict: mode, corner, hold, setup and latch by pin, stage by delay cell.
# A report without its end line, or with a line that is not understood, stops the caller.
proc read_session {file} {
    set session [dict create file $file hold {} setup {} latch {} stage {}]
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set ended 0
    foreach line $lines {
        if {$ended} {
            error "$file: line after the end: $line"
        }
        if {[regexp {^session (\S+) (\S+)$} $line -> mode corner]} {
            dict set session mode $mode
            dict set session corner $corner
        } elseif {[regexp {^(database|parasitics) (\S+)$} $line -> key value]} {
            dict set session $key $value
        } elseif {[regexp {^(hold|setup) (\S+) (-?[0-9.]+)$} $line -> side pin slack]} {
            dict set session $side $pin $slack
        } elseif {[regexp {^latch (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> pin slack borrow]} {
            dict set session latch $pin [list $slack $borrow]
        } elseif {[regexp {^stage (\S+) ([0-9.]+) ([0-9.]+)$} $line -> master early late]} {
            dict set session stage $master [list $early $late]
        } elseif {[regexp {^end ([0-9]+) ([0-9]+) ([0-9]+)$} $line -> holds setups latches]} {
            if {$holds != [dict size [dict get $session hold]] || $setups != [dict size [dict get $session setup]]
                || $latches != [dict size [dict get $session latch]]} {
                error "$file: the end line counts other endpoints than the report holds"
            }
            set ended 1
        } else {
            error "$file: line not understood: $line"
        }
    }
    if {!$ended} {
        error "$file: no end line, the session did not finish"
    }
    if {![dict exists $session mode]} {
        error "$file: no session line"
    }
    return $session
}

# every mode at every corner, each exactly once, from the reports of a folder
proc read_sessions {folder modes corners} {
    set sessions {}
    foreach mode $modes {
        foreach corner $corners {
            set file $folder/${mode}_$corner.rpt
            if {![file readable $file]} {
                error "no timing report $file"
            }
            set session [read_session $file]
            if {[dict get $session mode] ne $mode || [dict get $session corner] ne $corner} {
                error "$file times [dict get $session mode] at [dict get $session corner]"
            }
            if {![dict size [dict get $session hold]]} {
                error "$file has no hold endpoint"
            }
            dict set sessions $mode,$corner $session
        }
    }
    return $sessions
}
