# Clock tree settings

# Leaves drive eight pins at most, the kit's fanout limit. The skew bound
# keeps the tree builder from spending skew on data paths, because sign-off
# holds the port registers to 500 ps of their mean arrival. The tree balances
# the top's registers against the partitions' clock pins plus the internal
# latency that their timing views state.
#
# Repeaters on the trunk to the east column stand up to 450 um apart. At
# 160 um the trunk took 16 of them, the east registers came out late, and the
# tree delayed every other sink to match, the partition pins to 2.1 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 450
export CTS_SKEW = 0.30
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -max_skew $(CTS_SKEW)

export PRE_CTS_TCL = $(TOP_FLOW_DIR)/stage.tcl

# Timing repair runs in the hook once the port delays follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)

# the specification's share of the insertion delay up to a partition pin
export TOP_PLANE_CLOCK_LIMIT = 1.8
