# Floorplan settings

# Signals route on Metal2 to Metal5. TopMetal1 carries the supply pins alone.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export MAKE_TRACKS = $(PLANE_FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(PLANE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PLANE_FLOW_DIR)/macros.tcl
export PRE_PDN_TCL = $(PLANE_FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(PLANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PLANE_FLOW_DIR)/rules.tcl

# The SRAMs get their own blockages (macros.tcl), so the stock halo of 40 um
# around fixed macros is dropped.
export MACRO_PLACE_HALO = 0 0
