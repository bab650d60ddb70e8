# harq_lane on ORFS, ihp-sg13g2

HARQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(HARQ_ROOT)/flow/harq_lane

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = harq_lane
export DESIGN_NICKNAME  = harq_lane
export NUM_CORES        = 8

# design
export VERILOG_FILES = $(addprefix $(HARQ_ROOT)/rtl/, \
    harq_lane.v lane_in.v pending_window.v bank_pipe.v lane_ctrl.v \
    sram_1024x64.v clock_gate.v)
export SDC_FILE = $(HARQ_ROOT)/constraints/harq_lane_flow.sdc

# SRAM bank
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM).gds

# corners: setup at slow, hold at slow and fast
export CORNERS = slow fast
# The SRAM views are the run-time copies that flow.mk makes, with the read
# data's capacitance limit in the library's unit.
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(HARQ_ROOT)/build/harq_lane/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(HARQ_ROOT)/build/harq_lane/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The four bank pipelines are alike, and flat synthesis would merge their
# equal registers into one that reaches across the band. Keep the modules.
export SYNTH_HIERARCHICAL  = 1
export ABC_AREA            = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS  = 1

# floorplan
# Outline from the first synthesis at 52% partition utilization (derived in
# the physical design notes). There is no ring, since the TopMetal1 straps are
# the supply pins. The core sits two tracks inside the die, because pdngen makes
# a pin of every grid shape that touches the die edge (one row in y, where
# the core snaps to the row grid).
export DIE_AREA  = 0 0 1701.12 922.32
export CORE_AREA = 0.96 3.78 1700.16 918.54
export MAKE_TRACKS        = $(LANE_FLOW)/tracks.tcl
export FASTROUTE_TCL      = $(LANE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS     = $(LANE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO   = 10 10
export TAPCELL_TCL        = $(LANE_FLOW)/rows.tcl
export PDN_TCL            = $(LANE_FLOW)/pdn.tcl

# layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
# Scan flops, ties and repair buffers take the lane from 52% synthesized to
# about 68% of its free area at placement; the target leaves room above
# that for related cells to cluster.
export PLACE_DENSITY = 0.75
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/global_place.tcl

# clock tree: the kit's fanout limit of 8 binds the tree as well
# Timing repair runs in cts.tcl, after the SDC is read again against the
# built tree. ORFS has unset SDC_FILE by then, so the path goes by LANE_SDC.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts.tcl
export LANE_SDC := $(SDC_FILE)
# Wire figures fitted to sign-off's extraction, for every stage (rc_fitted.tcl)
export HARQ_RC_TCL = $(LANE_FLOW)/rc_fitted.tcl
export LAYER_PARASITICS_FILE = $(LANE_FLOW)/rc_fitted.tcl
# Setup is repaired with 0.3 ns in hand: the routed lane read 0.6 to 1.0 ns worse at
# sign-off than at global route, mostly on nets that detailed routing lengthened.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1

# routing
# The last few overflows near the bank pins took up to 60 congestion
# iterations to clear; the stock 30 left them and the router then dropped the
# clock's non-default rule to make room.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl
# Repair after global routing, with the unchanged cells held in place (route_repair.tcl),
# in place of the stock one. Slew and capacitance are overfixed by 20% against the
# longer routes that detailed routing makes. Antennas are repaired after detailed
# routing (the stock step): diodes put in at global route cost the window's nets 0.6 ns,
# and a repair after them stopped with EST-0104.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/route_repair.tcl
# The router's last passes: the re-route after run 11's repair held one Metal2 short from
# its 18th pass on, each later pass taking 5 to 12 minutes towards the stock 64. The
# route stage stops after 20 passes, and route_fix.tcl (make lane-route-fix) routes the
# nets of any marker left again.
export DETAILED_ROUTE_END_ITERATION = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Fill goes in after routing (the stock step), so that the antenna repair after
# detailed routing still finds room for its diodes. Plain fill only: the kit's
# decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
