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
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/wezen_ll_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/wezen_ll_shift.sdc

# every stage
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# The settings of each stage stand in a file of their own, so that a change reruns the layout
# from that stage on.
include $(FLOW_DIR)/settings_floorplan.mk
include $(FLOW_DIR)/settings_place.mk
include $(FLOW_DIR)/settings_cts.mk
include $(FLOW_DIR)/settings_route.mk
