foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(FUNC_SDC)

# eight buffers in series ahead of one core clock register
set pin [lindex [all_registers -clock core_clk -edge_triggered -clock_pins] 0]
for {set stage 0} {$stage < 8} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name unbalance -net_name unbalance
}
puts "unbalanced: [get_full_name $pin] behind 8 buffers"
write_db $::env(BAD_ODB)
