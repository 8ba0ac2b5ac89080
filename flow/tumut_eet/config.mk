# tumut_eet layout settings

export DESIGN_NAME = tumut_eet
export DESIGN_NICKNAME = tumut_eet
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export SDC_FILE = $(PROJECT_DIR)/constraints/tumut_eet/func.sdc

# The partition's abstract and timing view come from its own run. Until they
# exist, the make targets pass a preliminary abstract of its floorplan.
export PLANE_LEF ?= $(PROJECT_DIR)/build/eet_plane/eet_plane.lef
export PLANE_LIB ?=

# libraries and corners
export ADDITIONAL_LEFS = $(PLANE_LEF)
export ADDITIONAL_LIBS = $(PLANE_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLANE_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLANE_LIB)

# The pin script stands in the footprint hook, which has the flow keep its
# pins. The kit's pad cells stay out.
export LOAD_ADDITIONAL_FILES = 0

include $(TOP_FLOW_DIR)/floorplan.mk
include $(TOP_FLOW_DIR)/place.mk
