# harq_top: ORFS design configuration

HARQ_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export HARQ_ROOT ?= $(abspath $(HARQ_TOP_DIR)/../..)

export DESIGN_NAME = harq_top
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# Lane views: the abstract that make lane-views writes from the lane's own results.
export TOP_LANE_VIEWS ?= $(HARQ_ROOT)/build/harq_lane/views
export TOP_LANE_LEF = $(TOP_LANE_VIEWS)/harq_lane.lef

# sources and constraints
export TOP_VERILOG_FILES ?= $(sort $(wildcard $(HARQ_ROOT)/rtl/*.v))
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE ?= $(HARQ_ROOT)/constraints/harq_top_flow.sdc

# The lane is a hard macro here. Its Liberty view turns it into a black box in synthesis, so
# its RTL is never elaborated at this level.
export ADDITIONAL_LEFS = $(TOP_LANE_LEF)
export ADDITIONAL_SLOW_LIBS = $(TOP_LANE_VIEWS)/harq_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(TOP_LANE_VIEWS)/harq_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(TOP_LANE_VIEWS)/harq_lane_typ.lib
export ADDITIONAL_GDS = $(wildcard $(TOP_LANE_VIEWS)/harq_lane.gds)
export CORNERS = slow fast

# synthesis
# Hierarchy is kept so that every cell carries its unit's instance name, which the
# placement regions select on.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The outline follows from the lane abstract's size (outline.tcl).
ifneq ($(wildcard $(TOP_LANE_LEF)),)
export DIE_AREA := $(shell tclsh $(HARQ_TOP_DIR)/outline.tcl $(TOP_LANE_LEF) die)
export CORE_AREA := $(shell tclsh $(HARQ_TOP_DIR)/outline.tcl $(TOP_LANE_LEF) core)
endif
export MAKE_TRACKS = $(HARQ_TOP_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(HARQ_TOP_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(HARQ_TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HARQ_TOP_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(HARQ_TOP_DIR)/regions.tcl
export TAPCELL_TCL = $(HARQ_TOP_DIR)/rows.tcl
export PDN_TCL = $(HARQ_TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(HARQ_TOP_DIR)/floorplan_checks.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
# The global placer's own timing repair stops on the strip's long nets (RSZ-2008, wire step
# options empty), so placement runs without it and the resize step buffers them.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HARQ_TOP_DIR)/after_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(HARQ_TOP_DIR)/regroup.tcl
export POST_DETAIL_PLACE_TCL = $(HARQ_TOP_DIR)/place_checks.tcl

# clock tree (clock.mk)
include $(HARQ_TOP_DIR)/clock.mk
export HARQ_RC_TCL = $(HARQ_ROOT)/flow/common/rc_signoff.tcl
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(HARQ_TOP_DIR)/global_route.tcl
# Repair after global routing with the unchanged cells held in place, then antennas
# (route_repair.tcl), in place of the stock steps. Slew and capacitance are overfixed by
# 20% against the longer routes that detailed routing makes, as in the lane.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HARQ_TOP_DIR)/route_repair.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The repair after global routing overfixes slew by more than placement does: in the
# third pass 176 slow-corner slew pins stood on nets that detailed routing and the
# antenna diodes after it had lengthened past the 20% margin (runs/top_route.rst).
export ROUTE_SLEW_MARGIN = 35
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
