# Routing settings

# The hook sets the rules and the layer adjustments, then holds every clock
# trunk to Metal4 and Metal5 by the tool's own per-net setting, because the
# router's clock layer range misses the nets into clock gates and into the
# partitions' clock pins.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export CLOCK_TRUNK_TCL = $(PROJECT_DIR)/tools/clock_trunk_layers.tcl

# Decap cells break the kit's rule M1.b next to routed Metal1, so the rows
# are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The partitions' GDS goes into the top's. Preliminary views have none, and
# the partitions then stay empty frames.
export ADDITIONAL_GDS = $(PLANE_GDS)
ifeq ($(PLANE_GDS),)
export GDS_ALLOW_EMPTY = eet_plane
endif
