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

# repair margins, here because timing repair runs from the floorplan on, and every stage's
# inputs include this file
# Sign-off's hold slack came out up to 7.4 ps below the flow's own after routing (a shift-mode
# lane input), so the repairs aim 10 ps above zero and the hold ECO stays a short fix.
export HOLD_SLACK_MARGIN = 10
# The repairs aim for the 60 ps of setup slack that the specification keeps for a later ECO, and
# hold repair then keeps its buffers off paths inside that margin. Aimed at 0 ps, hold buffers
# on the crossbar receive trunk took 100 ps from 77 of its endpoints (run r35).
export SETUP_SLACK_MARGIN = 60

# The settings of each stage stand in a file of their own, so that a change reruns the layout
# from that stage on.
include $(FLOW_DIR)/settings_floorplan.mk
include $(FLOW_DIR)/settings_place.mk
include $(FLOW_DIR)/settings_cts.mk
include $(FLOW_DIR)/settings_route.mk
