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

# and eight ahead of the first macro clock pin
set macro_pin ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            set macro_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            break
        }
    }
    if {$macro_pin ne ""} {
        break
    }
}
if {$macro_pin eq ""} {
    puts "no macro clock pin"
    exit 1
}
for {set stage 0} {$stage < 8} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $macro_pin -buffer_name unbalance -net_name unbalance
}
puts "unbalanced: [get_full_name $macro_pin] behind 8 buffers"
write_db $::env(BAD_ODB)
