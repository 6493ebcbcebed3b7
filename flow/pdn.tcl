# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 every 2.7 um, so that the short rows of the macro channels reach more via stacks
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 at half the top's M8 pitch, because the drop map showed most of the drop between the macros'
# pins and the nearest M7 strap, and M7 carries under a tenth of the signal routing
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via array between M6 and M7 breaks the kit's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macros take M5 straps across their M4 supply pins. Each macro draws its current through its thin
# M4 stripes, so the straps stand close and wide to shorten that path and give more cuts.
define_pdn_grid -name macros -macro -voltage_domains CORE -default -halo $::env(MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
