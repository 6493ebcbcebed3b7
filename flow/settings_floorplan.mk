# floorplan
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_ASPECT = 4
export FLOORPLAN_MARGIN = 1.08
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
