# Placement settings

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/stage.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/stage.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/corner_rc.tcl
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
