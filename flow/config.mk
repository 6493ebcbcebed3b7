export DESIGN_NAME = wezen_ll
export DESIGN_NICKNAME = wezen_ll
export PLATFORM = asap7

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis, done outside the stock flow
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/wezen_ll.v
export SDC_FILE = $(PROJECT_DIR)/constraints/wezen_ll_func.sdc

# floorplan
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_ASPECT = 4
export FLOORPLAN_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_final.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# macros
export BUFFER_CHANNEL = 10
export MACRO_HALO = 1.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)

# taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# clock tree, routing and finishing
-include $(FLOW_DIR)/backend.mk
