# Routing settings

# The hook sets the layer adjustments and then holds the clock trunks to
# their layers by the tool's own per-net setting.
export PRE_GLOBAL_ROUTE_TCL = $(PLANE_FLOW_DIR)/global_route.tcl
export CLOCK_TRUNK_TCL = $(PROJECT_DIR)/tools/clock_trunk_layers.tcl

# Decap cells break the kit's rule M1.b next to routed Metal1, so the rows
# are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
