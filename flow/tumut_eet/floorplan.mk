# Floorplan settings

# outline, columns, channels and Metal5 bands, from the partition's size
include $(TOP_FLOW_DIR)/outline.mk

# Halos round each partition: wider on the west and east edges, where the
# pins are, one row on the north and south edges.
export TOP_HALO_X = 10.08
export TOP_HALO_Y = 3.78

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
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PRE_PDN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/rules.tcl
