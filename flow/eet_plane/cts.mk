# Clock tree settings

# The flags replace CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, which are kept
# for the record. Leaves drive eight pins at most, the kit's fanout limit.
# The skew bound stops the tree builder from spending skew on data paths,
# because sign-off holds the port registers to 500 ps of their mean arrival.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_SKEW = 0.30
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -max_skew $(CTS_SKEW) $(if $(CTS_MAX_SLEW),-max_slew $(CTS_MAX_SLEW))

export PRE_CTS_TCL = $(PLANE_FLOW_DIR)/stage.tcl

# Timing repair runs in the hook once the port delays follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PLANE_FLOW_DIR)/post_cts.tcl
export PLANE_SDC = $(SDC_FILE)
