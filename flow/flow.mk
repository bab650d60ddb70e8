# Lane partition flow targets, included by the project Makefile

FLOW_HOME ?= $(error FLOW_HOME is not set: point it at OpenROAD-flow-scripts/flow)

LANE_WORK    := $(CURDIR)/build/harq_lane
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/harq_lane/base
LANE_LOGS    := $(LANE_WORK)/logs/ihp-sg13g2/harq_lane/base
LANE_CHECKS  := $(LANE_WORK)/checks
LANE_LIBS    := $(LANE_WORK)/lib
KIT_LIBS     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM         := RM_IHPSG13_1P_1024x64_c2_bm_bist

# ORFS runs from the project root, where the SDCs find the files they source.
LANE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/harq_lane/config.mk WORK_HOME=$(LANE_WORK) \
    NUM_CORES=8 $(LANE_ORFS_ARGS)

LANE_CHECK = $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/harq_lane/check_place.tcl

.PHONY: lane-synth lane-floorplan lane-place lane-place-check lane-floorplan-check lane-cts lane-route lane-final lane-eco \
	lane-clock lane-scan lane-image lane-views-netlist lane-clean lane-reroute lane-route-fix

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is 1 pF (64 fF meant in farads), which stops repair. The flow
# reads copies with the limit at 0.064 pF, where the delay tables end.
LANE_SRAM_LIBS := $(LANE_LIBS)/$(SRAM)_slow_1p08V_125C.lib $(LANE_LIBS)/$(SRAM)_fast_1p32V_m55C.lib

$(LANE_LIBS)/$(SRAM)_%.lib: $(KIT_LIBS)/$(SRAM)_%.lib
	mkdir -p $(LANE_LIBS)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q 'max_capacitance : 0.064' $@.tmp && ! grep -q '6.4e-14' $@.tmp
	mv $@.tmp $@

# Stages on content stamps (flow/stamps.mk), in $(LANE_STAMPS). Each stage runs its own
# ORFS steps when the files that it reads or the result before it change in content.
# Every stamp takes config.mk, since its settings go by stage.
LANE_STAMPS := $(LANE_WORK)/stamps/base
LANE_DIR    := flow/harq_lane
LANE_SDCS   := constraints/harq_lane_flow.sdc constraints/harq_lane_func.sdc constraints/end_of_life.tcl \
	/opt/signoff/sdc.tcl

# lane RTL, as config.mk lists it for ORFS
LANE_RTL := $(addprefix rtl/,$(shell sed -n '/^export VERILOG_FILES/,/^export SDC_FILE/p' $(LANE_DIR)/config.mk \
	| grep -o '[A-Za-z0-9_]*\.v'))
$(if $(LANE_RTL),,$(error flow.mk: no lane RTL found in $(LANE_DIR)/config.mk))

# synthesis
$(eval $(call STAMP_RULE,$(LANE_STAMPS)/synth.stamp,$(LANE_DIR)/config.mk $(LANE_RTL) $(LANE_SDCS),$(LANE_SRAM_LIBS)))

$(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc &: $(LANE_STAMPS)/synth.stamp
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# floorplan, pins, macros, rows and power grid
$(eval $(call STAMP_RULE,$(LANE_STAMPS)/floorplan.stamp,$(addprefix $(LANE_DIR)/,config.mk tracks.tcl floorplan.tcl \
	pins.tcl macros.tcl rows.tcl pdn.tcl fastroute.tcl),$(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc))

$(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc &: $(LANE_STAMPS)/floorplan.stamp
	$(LANE_ORFS) do-floorplan

# global placement, with scan stitching and ties
$(eval $(call STAMP_RULE,$(LANE_STAMPS)/place_gp.stamp,$(addprefix $(LANE_DIR)/,config.mk global_place.tcl \
	read_registers.tcl scan_stitch.tcl ties.tcl port_buffers.tcl rc_fitted.tcl),$(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc))

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_STAMPS)/place_gp.stamp
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# resizing and detailed placement
$(eval $(call STAMP_RULE,$(LANE_STAMPS)/place.stamp,$(LANE_DIR)/config.mk $(LANE_DIR)/rc_fitted.tcl,$(LANE_RESULTS)/3_3_place_gp.odb \
	$(LANE_RESULTS)/2_floorplan.sdc))

$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc &: $(LANE_STAMPS)/place.stamp
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree and timing repair (cts.tcl)
$(eval $(call STAMP_RULE,$(LANE_STAMPS)/cts.stamp,$(LANE_DIR)/config.mk $(LANE_DIR)/cts.tcl $(LANE_DIR)/rc_fitted.tcl \
	$(LANE_SDCS),$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc))

$(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc &: $(LANE_STAMPS)/cts.stamp
	$(LANE_ORFS) do-cts

# routing
$(eval $(call STAMP_RULE,$(LANE_STAMPS)/route.stamp,$(addprefix $(LANE_DIR)/,config.mk fastroute.tcl global_route.tcl \
	route_repair.tcl legalize_near.tcl rc_fitted.tcl),$(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc))

# The route repair's incremental routes allow congestion (route_repair.tcl): the
# warnings that they left are counted here, and the detailed route must clear them.
$(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc &: $(LANE_STAMPS)/route.stamp
	$(LANE_ORFS) do-route
	@echo "lane-route: $$(grep -c 'GRT-0115' $(LANE_LOGS)/5_1_grt.log) incremental global routes left congestion (GRT-0115 in 5_1_grt.log)"

# fill, final database, netlist, SPEF and GDS
$(eval $(call STAMP_RULE,$(LANE_STAMPS)/final.stamp,$(LANE_DIR)/config.mk,$(LANE_RESULTS)/5_route.odb \
	$(LANE_RESULTS)/5_route.sdc))

$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds &: $(LANE_STAMPS)/final.stamp
	$(LANE_ORFS) do-finish do-gds

lane-synth: $(LANE_RESULTS)/1_synth.odb

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

# Through global placement, then the placed lane is held to its constraints,
# macros and supplies in each mode; any failure fails the target.
lane-place: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_PLACE_CHECK)

lane-place-check:
	$(LANE_PLACE_CHECK)

define LANE_PLACE_CHECK
	mkdir -p $(LANE_CHECKS)
	for mode in flow func shift; do \
	  log=$(LANE_CHECKS)/place_$$mode.log; \
	  LANE_ODB=$(LANE_RESULTS)/3_3_place_gp.odb LANE_MODE=$$mode $(LANE_CHECK) >$$log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check|timing):' $$log; \
	  test $$status -eq 0 || { echo "lane-place: $$mode check failed, see $$log"; exit 1; }; \
	done
endef

# Floorplan and scan targets on the globally placed lane (scripts/check_floorplan.tcl
# takes 3_place.odb when run on its own), and the stitched chain.
lane-floorplan-check:
	LANE_ODB=$(LANE_RESULTS)/3_3_place_gp.odb LANE_SYNTH=$(LANE_RESULTS)/1_synth.odb \
	  LANE_CONFIG=$(CURDIR)/flow/harq_lane/config.mk \
	  openroad -no_init -no_splash -threads 8 -exit $(CURDIR)/scripts/check_floorplan.tcl
	LANE_ODB=$(LANE_RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -exit $(CURDIR)/scripts/scan_chains.tcl

# Clock tree and timing repair (cts.tcl), then insertion delay and skew at
# both corners, one session a corner.
lane-cts: lane-place $(LANE_RESULTS)/4_cts.odb
	$(call LANE_CLOCK_REPORT,4_cts,)

# The stock repair after global routing is skipped (config.mk): its incremental route took 44 minutes
# and dropped the first clock level's rule to relieve congestion. Timing after routing is
# repaired by the ECO against sign-off's extraction.
lane-route: lane-cts $(LANE_RESULTS)/5_route.odb

# GDS, the final database, netlist and SPEF; then the routed clock, the
# scan chain and the picture.
lane-final: lane-route $(LANE_RESULTS)/6_final.gds
	$(call LANE_CLOCK_REPORT,6_final,$(LANE_RESULTS)/6_final.spef)
	scripts/scan_chains.sh $(LANE_RESULTS)/6_final.v
	$(MAKE) --no-print-directory lane-image

lane-clock:
	$(call LANE_CLOCK_REPORT,6_final,$(LANE_RESULTS)/6_final.spef)

# the routed variant of record's netlist (flow/variants.mk)
lane-scan:
	scripts/scan_chains.sh $(LANE_WORK)/results/ihp-sg13g2/harq_lane/$(HARQ_LANE_VARIANT)/6_final.v

define LANE_CLOCK_REPORT
	mkdir -p $(LANE_CHECKS)
	for corner in slow fast; do \
	  LANE_ODB=$(LANE_RESULTS)/$(1).odb LANE_SPEF=$(2) LANE_CORNER=$$corner \
	    LANE_REPORT=$(LANE_CHECKS)/clock_$(1)_$$corner.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_init -no_splash -threads 8 -exit flow/harq_lane/clock_report.tcl \
	    > $(LANE_CHECKS)/clock_$(1)_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|clock):' $(LANE_CHECKS)/clock_$(1)_$$corner.log; \
	  test $$status -eq 0 || { echo "clock report failed, see $(LANE_CHECKS)/clock_$(1)_$$corner.log"; exit 1; }; \
	done
endef

# small picture of the routed lane for the README (doc/harq_lane_routed.png), of the signed-off variant
lane-image:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/harq_lane/lane_image.py \
	  -rd gds=$(lastword $(wildcard $(LANE_RESULTS)/6_final.gds $(LANE_WORK)/results/ihp-sg13g2/harq_lane/$(HARQ_LANE_VARIANT)/6_final.gds)) \
	  -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd png=$(LANE_WORK)/lane.png
	test -s $(LANE_WORK)/lane.png && test $$(stat -c %s $(LANE_WORK)/lane.png) -lt 300000

# Views for the top level. flow/harq_top.mk writes the LEF, the GDS copy and
# the Liberty views (one corner a session, from an SDC without driving cells);
# the routed netlist (every cell with a signal pin, the antenna diodes too) and the
# SPEF join them here.
LANE_VIEWS := $(LANE_WORK)/views
lane-views: lane-views-netlist

LANE_FINAL_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/harq_lane/$(HARQ_LANE_VARIANT)
lane-views-netlist:
	@if [ -f $(LANE_FINAL_RESULTS)/6_final.v ] && [ -f $(LANE_FINAL_RESULTS)/6_final.spef ]; then \
	  mkdir -p $(LANE_VIEWS) && \
	  NETLIST_ODB=$(LANE_FINAL_RESULTS)/6_final.odb NETLIST_OUT=$(LANE_VIEWS)/harq_lane.v \
	    openroad -no_init -no_splash -threads 2 -exit $(CURDIR)/flow/common/netlist_all_cells.tcl && \
	  cp $(LANE_FINAL_RESULTS)/6_final.spef $(LANE_VIEWS)/harq_lane.spef && \
	  echo "lane-views: harq_lane.v and harq_lane.spef from the routed lane ($(HARQ_LANE_VARIANT))"; \
	else echo "lane-views: no routed lane ($(HARQ_LANE_VARIANT)) yet, so no netlist or SPEF"; fi

lane-clean:
	rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/objects $(LANE_WORK)/reports $(LANE_CHECKS)

# Timing ECO on the routed lane (eco.tcl) as its own variant (eco unless
# LANE_ECO_VARIANT says otherwise), then the stock final report, netlist, SPEF and
# GDS of that variant. LANE_ECO_SOURCE names the routed lane that it starts from.
LANE_ECO_VARIANT ?= eco
# all: slew, setup and hold repaired; hold: the clock leaf split and hold alone
LANE_ECO_SCOPE ?= all
LANE_ECO_SOURCE ?= $(LANE_RESULTS)
LANE_ECO_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/harq_lane/$(LANE_ECO_VARIANT)
LANE_ECO = $(LANE_ORFS) FLOW_VARIANT=$(LANE_ECO_VARIANT)

lane-eco: $(LANE_ECO_RESULTS)/6_final.gds

# The ECO repairs against sign-off's own extraction of the routed lane, one folder for
# each source, made again when the source's database changes in content.
LANE_BASE_RC := $(CURDIR)/build/signoff/lane_$(notdir $(LANE_ECO_SOURCE))_rc

$(eval $(call STAMP_RULE,$(LANE_WORK)/stamps/rc_$(notdir $(LANE_ECO_SOURCE))/source.stamp,$(LANE_ECO_SOURCE)/6_final.odb))

$(LANE_BASE_RC)/parasitics/slow_1p08V_125C.spef: $(LANE_WORK)/stamps/rc_$(notdir $(LANE_ECO_SOURCE))/source.stamp
	signoff run signoff/harq_lane.toml -D variant=$(notdir $(LANE_ECO_SOURCE)) --only parasitics --out $(LANE_BASE_RC) -j 2
	test -s $@ && test -s $(LANE_BASE_RC)/parasitics/fast_1p32V_m40C.spef

# Every net of the result is traced from its wires and pins (flow/common/net_opens.py),
# and a net in pieces fails the stage.
ECO_NET_OPENS = openroad -python -no_init -no_splash -exit $(CURDIR)/flow/common/net_opens.py

LANE_ECO_STAMPS := $(LANE_WORK)/stamps/$(LANE_ECO_VARIANT)

$(eval $(call STAMP_RULE,$(LANE_ECO_STAMPS)/eco.stamp,$(LANE_DIR)/eco.tcl $(LANE_DIR)/eco_antenna.tcl $(LANE_DIR)/eco_repair.tcl $(LANE_DIR)/route_fix.tcl flow/common/eco_hold.tcl flow/common/eco_diodes.tcl flow/common/clock_span.tcl \
	flow/common/net_opens.py $(LANE_DIR)/rc_fitted.tcl $(LANE_DIR)/config.mk $(LANE_SDCS) \
	$(LANE_BASE_RC)/parasitics/fast_1p32V_m40C.spef,$(LANE_ECO_SOURCE)/6_final.odb \
	$(LANE_BASE_RC)/parasitics/slow_1p08V_125C.spef))

# Nets left in pieces and the router's last markers are routed again on the ECO's
# result (route_fix.tcl), as in the top's ECO; the stage fails if any is left.
LANE_ECO_REPORTS := $(LANE_WORK)/reports/ihp-sg13g2/harq_lane/$(LANE_ECO_VARIANT)
LANE_ECO_FIX = $(LANE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/harq_lane/route_fix.tcl FIX_ODB=$(LANE_ECO_RESULTS)/6_1_fill.odb \
	FIX_SDC=$(LANE_ECO_RESULTS)/6_1_fill.sdc FIX_DRC=$(LANE_ECO_REPORTS)/eco_markers.rpt FIX_HOLD_OTHERS=1 \
	RUN_LOG_NAME_STEM=6_0_route_fix

$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_ECO_STAMPS)/eco.stamp
	mkdir -p $(LANE_ECO_RESULTS)
	$(LANE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/harq_lane/eco.tcl ECO_SOURCE=$(LANE_ECO_SOURCE) ECO_SPEF_DIR=$(LANE_BASE_RC)/parasitics \
	  ECO_REPAIR_SCOPE=$(LANE_ECO_SCOPE) \
	  RUN_LOG_NAME_STEM=6_0_eco > $(LANE_WORK)/$(LANE_ECO_VARIANT).log 2>&1 || { tail -30 $(LANE_WORK)/$(LANE_ECO_VARIANT).log; exit 1; }
	grep -E '^(eco|eco_hold):' $(LANE_WORK)/$(LANE_ECO_VARIANT).log
	rm -f $(LANE_ECO_REPORTS)/eco_antenna_drc.rpt
	$(LANE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/harq_lane/eco_antenna.tcl ECO_SOURCE=$(LANE_ECO_SOURCE) \
	  RUN_LOG_NAME_STEM=6_0_eco_antenna > $(LANE_WORK)/$(LANE_ECO_VARIANT)_antenna.log 2>&1 \
	  || { tail -30 $(LANE_WORK)/$(LANE_ECO_VARIANT)_antenna.log; exit 1; }
	grep -E '^(eco|eco_hold):' $(LANE_WORK)/$(LANE_ECO_VARIANT)_antenna.log
	cd $(LANE_ECO_REPORTS) && cat eco_route_drc.rpt $$(ls eco_antenna_drc.rpt 2>/dev/null) > eco_markers.rpt
	opens=$(LANE_ECO_RESULTS)/6_1_fill_opens.txt; \
	if ! NET_OPENS_ODB=$@ NET_OPENS_NETS=all NET_OPENS_REPORT=$$opens NET_OPENS_SHORTS=$(LANE_ECO_REPORTS)/eco_markers.rpt \
	    $(ECO_NET_OPENS) || grep -q '^violation type' $(LANE_ECO_REPORTS)/eco_markers.rpt; then \
	  cp $$opens $$opens.eco; \
	  $(LANE_ECO_FIX) FIX_OPENS=$$opens.eco > $(LANE_WORK)/$(LANE_ECO_VARIANT)_fix.log 2>&1 \
	    || { tail -30 $(LANE_WORK)/$(LANE_ECO_VARIANT)_fix.log; rm -f $@; exit 1; }; \
	  grep -E '^(route_fix|eco_hold):' $(LANE_WORK)/$(LANE_ECO_VARIANT)_fix.log; \
	  NET_OPENS_ODB=$@ NET_OPENS_NETS=all NET_OPENS_REPORT=$$opens $(ECO_NET_OPENS) || { rm -f $@; exit 1; }; \
	fi

$(eval $(call STAMP_RULE,$(LANE_ECO_STAMPS)/final.stamp,$(LANE_DIR)/config.mk,$(LANE_ECO_RESULTS)/6_1_fill.odb))

$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_STAMPS)/final.stamp
	cp $(LANE_ECO_SOURCE)/6_final.sdc $(LANE_ECO_RESULTS)/6_final.sdc
	$(LANE_ECO) do-6_report do-gds

# Repair on sign-off's extraction, then the whole lane routed again (eco_reroute.tcl) as
# its own variant (reroute unless LANE_REROUTE_VARIANT says otherwise): the repaired and
# legalized lane without wires becomes the variant's tree stage, and the route stage and
# the stock finish follow. LANE_ECO_SOURCE names the routed lane and LANE_BASE_RC its
# extraction, as for lane-eco.
LANE_REROUTE_VARIANT ?= reroute
LANE_REROUTE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/harq_lane/$(LANE_REROUTE_VARIANT)
LANE_REROUTE = $(LANE_ORFS) FLOW_VARIANT=$(LANE_REROUTE_VARIANT)
LANE_REROUTE_STAMPS := $(LANE_WORK)/stamps/$(LANE_REROUTE_VARIANT)

.PHONY: lane-reroute
lane-reroute: $(LANE_REROUTE_RESULTS)/6_final.gds

$(eval $(call STAMP_RULE,$(LANE_REROUTE_STAMPS)/repair.stamp,$(addprefix $(LANE_DIR)/,eco_reroute.tcl eco_repair.tcl \
	legalize_near.tcl config.mk rc_fitted.tcl) flow/common/eco_hold.tcl flow/common/clock_span.tcl \
	$(LANE_SDCS) $(LANE_BASE_RC)/parasitics/fast_1p32V_m40C.spef,$(LANE_ECO_SOURCE)/6_final.odb \
	$(LANE_BASE_RC)/parasitics/slow_1p08V_125C.spef))

$(LANE_REROUTE_RESULTS)/4_cts.odb $(LANE_REROUTE_RESULTS)/4_cts.sdc &: $(LANE_REROUTE_STAMPS)/repair.stamp
	mkdir -p $(LANE_REROUTE_RESULTS)
	$(LANE_REROUTE) run RUN_SCRIPT=$(CURDIR)/flow/harq_lane/eco_reroute.tcl ECO_SOURCE=$(LANE_ECO_SOURCE) \
	  ECO_SPEF_DIR=$(LANE_BASE_RC)/parasitics ECO_REPAIR_SCOPE=$(LANE_ECO_SCOPE) RUN_LOG_NAME_STEM=4_0_eco_reroute \
	  > $(LANE_WORK)/$(LANE_REROUTE_VARIANT).log 2>&1 || { tail -30 $(LANE_WORK)/$(LANE_REROUTE_VARIANT).log; exit 1; }
	grep -E '^(eco|eco_reroute):' $(LANE_WORK)/$(LANE_REROUTE_VARIANT).log

$(eval $(call STAMP_RULE,$(LANE_REROUTE_STAMPS)/route.stamp,$(addprefix $(LANE_DIR)/,config.mk fastroute.tcl \
	global_route.tcl route_repair.tcl legalize_near.tcl rc_fitted.tcl),$(LANE_REROUTE_RESULTS)/4_cts.odb \
	$(LANE_REROUTE_RESULTS)/4_cts.sdc))

$(LANE_REROUTE_RESULTS)/5_route.odb $(LANE_REROUTE_RESULTS)/5_route.sdc &: $(LANE_REROUTE_STAMPS)/route.stamp
	$(LANE_REROUTE) do-route

$(eval $(call STAMP_RULE,$(LANE_REROUTE_STAMPS)/final.stamp,$(LANE_DIR)/config.mk,$(LANE_REROUTE_RESULTS)/5_route.odb \
	$(LANE_REROUTE_RESULTS)/5_route.sdc))

$(LANE_REROUTE_RESULTS)/6_final.odb $(LANE_REROUTE_RESULTS)/6_final.gds &: $(LANE_REROUTE_STAMPS)/final.stamp
	$(LANE_REROUTE) do-finish do-gds

# Last routing markers of a routed lane (LANE_FIX_SOURCE_VARIANT, the re-route unless
# said otherwise) fixed by routing their nets again (route_fix.tcl), as the variant
# LANE_FIX_VARIANT; the stock final report and GDS follow. A marker left fails it.
LANE_FIX_SOURCE_VARIANT ?= $(LANE_REROUTE_VARIANT)
LANE_FIX_VARIANT ?= $(LANE_FIX_SOURCE_VARIANT)_fix
LANE_FIX_SOURCE := $(LANE_WORK)/results/ihp-sg13g2/harq_lane/$(LANE_FIX_SOURCE_VARIANT)
LANE_FIX_DRC := $(LANE_WORK)/reports/ihp-sg13g2/harq_lane/$(LANE_FIX_SOURCE_VARIANT)/5_route_drc.rpt
LANE_FIX_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/harq_lane/$(LANE_FIX_VARIANT)
LANE_FIX = $(LANE_ORFS) FLOW_VARIANT=$(LANE_FIX_VARIANT)
LANE_FIX_STAMPS := $(LANE_WORK)/stamps/$(LANE_FIX_VARIANT)

.PHONY: lane-route-fix
lane-route-fix: $(LANE_FIX_RESULTS)/6_final.gds

$(eval $(call STAMP_RULE,$(LANE_FIX_STAMPS)/fix.stamp,$(LANE_DIR)/route_fix.tcl flow/common/eco_hold.tcl \
	flow/common/net_opens.py $(LANE_DIR)/config.mk $(LANE_FIX_DRC),$(LANE_FIX_SOURCE)/6_final.odb))

$(LANE_FIX_RESULTS)/6_1_fill.odb: $(LANE_FIX_STAMPS)/fix.stamp
	mkdir -p $(LANE_FIX_RESULTS)
	$(LANE_FIX) run RUN_SCRIPT=$(CURDIR)/flow/harq_lane/route_fix.tcl FIX_SOURCE=$(LANE_FIX_SOURCE) FIX_DRC=$(LANE_FIX_DRC) \
	  RUN_LOG_NAME_STEM=6_0_route_fix > $(LANE_WORK)/$(LANE_FIX_VARIANT).log 2>&1 || { tail -30 $(LANE_WORK)/$(LANE_FIX_VARIANT).log; exit 1; }
	grep -E '^(route_fix|eco_hold):' $(LANE_WORK)/$(LANE_FIX_VARIANT).log
	NET_OPENS_ODB=$@ NET_OPENS_NETS=all NET_OPENS_REPORT=$(LANE_FIX_RESULTS)/6_1_fill_opens.txt $(ECO_NET_OPENS) \
	  || { rm -f $@; exit 1; }

$(eval $(call STAMP_RULE,$(LANE_FIX_STAMPS)/final.stamp,$(LANE_DIR)/config.mk,$(LANE_FIX_RESULTS)/6_1_fill.odb))

$(LANE_FIX_RESULTS)/6_final.gds: $(LANE_FIX_STAMPS)/final.stamp
	cp $(LANE_FIX_SOURCE)/6_final.sdc $(LANE_FIX_RESULTS)/6_final.sdc
	$(LANE_FIX) do-6_report do-gds

# The routed lane of record, as flow/variants.mk names it: the flow's own (base), its
# ECO on sign-off's extraction with the clock leaf split and hold repair alone (eco20),
# its full re-route after a repair on sign-off's extraction (reroute), or that re-route
# with its last markers routed again (reroute_fix).
.PHONY: lane-eco-record
lane-eco-record:
	$(MAKE) --no-print-directory lane-eco LANE_ECO_VARIANT=eco20 LANE_ECO_SCOPE=hold
LANE_RECORD_STAGES_eco20 := lane-eco-record
LANE_RECORD_STAGES_$(LANE_REROUTE_VARIANT) := lane-reroute
LANE_RECORD_STAGES_$(LANE_FIX_VARIANT) := lane-reroute lane-route-fix
.PHONY: lane-record
lane-record: lane-final $(LANE_RECORD_STAGES_$(HARQ_LANE_VARIANT))

# Wire parasitics fitted to sign-off's extraction (scripts/rc_lengths.py, scripts/rc_fit.py):
# the routed length by layer of every net of RC_FIT_ODB against RC_FIT_SPEF, sign-off's
# SPEF of the same database. Prints the fitted figures and the table that
# flow/common/rc_signoff.tcl takes; changes no file of the flow. Defaults: the lane of
# record and its recorded sign-off run.
RC_FIT_ODB ?= $(LANE_WORK)/results/ihp-sg13g2/harq_lane/$(HARQ_LANE_VARIANT)/6_final.odb
RC_FIT_SPEF ?= $(CURDIR)/build/signoff/harq_lane/parasitics/typ_1p20V_25C.spef
RC_FIT_DIR := $(CURDIR)/build/rc_fit

.PHONY: rc-fit
rc-fit:
	mkdir -p $(RC_FIT_DIR)
	RC_ODB=$(RC_FIT_ODB) RC_OUT=$(RC_FIT_DIR)/lengths.csv openroad -python -no_init -no_splash -exit \
	  $(CURDIR)/scripts/rc_lengths.py
	python3 scripts/rc_fit.py $(RC_FIT_DIR)/lengths.csv $(RC_FIT_SPEF)
