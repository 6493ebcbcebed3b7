source $::env(FLOW_DIR)/scan_swap.tcl

# The outline stays the one drawn from the synthesized netlist with its scan cells. The tie cells
# and the repair at the floorplan then add about 2% inside it.
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FLOW_DIR)/pins.tcl
