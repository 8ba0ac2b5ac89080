# Floorplan settings

# outline, about 1.6 to 1 (Tumut-EET top-level floorplan, Outline and stack)
export DIE_AREA = 0 0 3046.08 1905.12
export CORE_AREA = 9.60 15.12 3036.48 1890.00

# partition stack and columns, in um
export TOP_WEST_COLUMN = 302.40
export TOP_CHANNEL = 15.12
export TOP_HALO_X = 10.08
export TOP_HALO_Y = 3.78

# Metal5 landing straps: VDD and VSS bands of every 26 (Tumut-EET top-level
# floorplan, Power grid)
export TOP_M5_PERIOD = 26
export TOP_M5_BANDS = 14 18

# The partition script draws the halos as placement blockages, so the stock
# macro placer adds none of its own.
export MACRO_PLACE_HALO = 0 0

# Signals route up to TopMetal1. Metal1 holds the cells' pins and rails, so
# routing starts on Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# hooks
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export PRE_PDN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/rules.tcl
