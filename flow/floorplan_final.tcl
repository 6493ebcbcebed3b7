source $::env(FLOW_DIR)/scan_swap.tcl

# The repair at the floorplan resizes cells, so the outline is drawn again on the scan netlist as it now stands.
lassign [planned_outline] die_area core_area
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FLOW_DIR)/pins.tcl
