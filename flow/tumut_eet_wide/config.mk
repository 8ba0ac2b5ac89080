# tumut_eet layout settings, wide-format derivative

export DESIGN_NAME = tumut_eet
export DESIGN_NICKNAME = tumut_eet
export PLATFORM = ihp-sg13g2

WIDE_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_FLOW_DIR := $(abspath $(WIDE_TOP_DIR)/../tumut_eet)
PROJECT_DIR := $(abspath $(WIDE_TOP_DIR)/../..)

export SDC_FILE = $(PROJECT_DIR)/constraints/tumut_eet/func.sdc

# The partition's abstract and timing views, one a corner. The make targets
# pass those of its own run, or preliminary ones until they exist.
export PLANE_LEF ?=
export PLANE_SLOW_LIB ?=
export PLANE_FAST_LIB ?=
export PLANE_GDS ?=

# libraries and corners
export ADDITIONAL_LEFS = $(PLANE_LEF)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLANE_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLANE_FAST_LIB)

# The pin script stands in the footprint hook, which has the flow keep its
# pins. The kit's pad cells stay out.
export LOAD_ADDITIONAL_FILES = 0

include $(TOP_FLOW_DIR)/floorplan.mk

# the derivative's outline, columns, channels and Metal5 bands
include $(WIDE_TOP_DIR)/outline.mk

include $(TOP_FLOW_DIR)/place.mk
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk

# The router's antenna repair after detailed routing places its diodes in a
# session that has not set the rules' cell padding, and one diode abutted a
# padded flop, which the clean-up stage then refused. Apply the rules ahead
# of detailed routing too.
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/rules.tcl

# clock buffers' input pins clear of the Metal4 straps before the repair
export POST_CTS_TCL = $(WIDE_TOP_DIR)/post_cts.tcl
