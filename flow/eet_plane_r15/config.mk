# eet_plane layout settings, release 1.5

export DESIGN_NAME = eet_plane
export DESIGN_NICKNAME = eet_plane
export PLATFORM = ihp-sg13g2

R15_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLANE_FLOW_DIR := $(abspath $(R15_FLOW_DIR)/../eet_plane)
PROJECT_DIR := $(abspath $(R15_FLOW_DIR)/../..)

export SDC_FILE = $(PROJECT_DIR)/constraints/eet_plane/func.sdc

# libraries and corners
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

export LOAD_ADDITIONAL_FILES = 0

# the product's stages, with release 1.5's outline
include $(R15_FLOW_DIR)/outline.mk
include $(PLANE_FLOW_DIR)/floorplan.mk
include $(PLANE_FLOW_DIR)/place.mk
include $(PLANE_FLOW_DIR)/cts.mk
include $(PLANE_FLOW_DIR)/route.mk

# The routed clean-up also moves a cell of the next row where a clock trunk
# wire climbs past its own row, as the new gates' small trees need.
export TRUNK_MEND_NEXT_ROW = 1

# Sign-off's extraction read the routed wire of this spare tie net in two
# pieces: it is routed once more before the final database is written, with
# Metal2 kept off the column from the a21oi pin up to the flop's D.
export PRE_FINAL_REPORT_TCL = $(R15_FLOW_DIR)/reroute.tcl
export REROUTE_NETS = spare_c01_tielo_0_net
export REROUTE_KEEPOUT = Metal2 226.90 40.30 227.20 42.90
