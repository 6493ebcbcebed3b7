# floorplan
# The outline of release 1.1, kept so that the chip can swap the block in. It was sized at the
# RTL freeze for 54% utilization at 4:1, and the core sits on the site grid inside it.
export DIE_AREA = 0 0 293.76 73.44
export CORE_AREA = 1.62 1.08 292.14 72.36
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_final.tcl

# macros
export BUFFER_CHANNEL = 10
export MACRO_HALO = 1.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)

# taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
