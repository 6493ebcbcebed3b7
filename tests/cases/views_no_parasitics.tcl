# the model writer, run before the parasitics were read
rename read_spef writer_read_spef
proc read_spef {args} {}
source flow/handoff_lib.tcl
