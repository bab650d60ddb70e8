# harq_top: clock tree settings, included by config.mk
# They are read only from the tree stage on, so the tree's stamp hashes this file and
# the stamps of synthesis, floorplan and placement do not: a change here redoes the
# tree and what follows it, and nothing before (flow/harq_top.mk).

# clock tree
# trunk.tcl builds the trunk and hands the tree builder only the nets below it. Timing
# repair runs in cts.tcl against the built tree; TOP_SDC carries the SDC's path there.
# The tap chains' lengths balance the top's registers against the lanes' own trees, which
# add TOP_LANE_LATENCY behind the lane clock pin at the slow corner.
export PRE_CTS_TCL = $(HARQ_TOP_DIR)/trunk.tcl
# Trunk stages: sg13g2_buf_16 at most 1,400 um apart (trunk.tcl, doc/top_physical.rst)
export TOP_TRUNK_CELL = sg13g2_buf_16
export TOP_TRUNK_SEGMENT = 1400
export POST_CTS_TCL = $(HARQ_TOP_DIR)/cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC := $(SDC_FILE)
export TOP_TAP_WEST_STAGES = 5
export TOP_TAP_EAST_STAGES = 6
export TOP_TAP_GATE_STAGES = 0
export TOP_LANE_DELAY_STAGES = 1
# The drops from the last delay stages into the lane pins are drawn on the trunk's rule
# and held while the detailed router works round them.
export PRE_DETAIL_ROUTE_TCL = $(HARQ_TOP_DIR)/trunk_drops.tcl
export POST_DETAIL_ROUTE_TCL = $(HARQ_TOP_DIR)/trunk_drops_release.tcl
export TOP_LANE_LATENCY = 2.1
