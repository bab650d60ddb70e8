# harq_top: synthesis to global placement, and the lane views that the top reads

HARQ_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow

TOP_WORK = $(HARQ_ROOT)/build/harq_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/harq_top/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/harq_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/harq_top/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(HARQ_ROOT)/flow/harq_top/config.mk WORK_HOME=$(TOP_WORK) \
	HARQ_ROOT=$(HARQ_ROOT) FLOW_HOME=$(FLOW_HOME)

TOP_LANE_RESULTS = $(HARQ_ROOT)/build/harq_lane/results/ihp-sg13g2/harq_lane/base
TOP_LANE_VIEWS_DIR = $(HARQ_ROOT)/build/harq_lane/views
TOP_LANE_VIEW_SDC ?= $(HARQ_ROOT)/constraints/harq_lane_func.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-check lane-views

# lane abstract from the latest stage of the lane's results, from global placement on
# (the routed lane is the variant that flow/variants.mk names)
HARQ_LANE_VARIANT ?= base
TOP_LANE_FINAL_RESULTS = $(HARQ_ROOT)/build/harq_lane/results/ihp-sg13g2/harq_lane/$(HARQ_LANE_VARIANT)
TOP_LANE_STAGE = $(lastword $(wildcard $(addprefix $(TOP_LANE_RESULTS)/,3_3_place_gp.odb 3_place.odb 4_cts.odb \
	5_route.odb) $(TOP_LANE_FINAL_RESULTS)/6_final.odb))
TOP_LANE_VIEW_RUN = LANE_ODB=$(TOP_LANE_STAGE) LANE_SDC=$(TOP_LANE_VIEW_SDC) VIEW_DIR=$(TOP_LANE_VIEWS_DIR) \
	VIEW_SPEF_DIR=$(if $(TOP_LANE_VIEW_RC),$(TOP_LANE_VIEW_RC)/parasitics) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	openroad -no_init -no_splash -threads 4 -exit $(HARQ_ROOT)/flow/harq_top/lane_views.tcl

TOP_LANE_VIEW_LEF = $(TOP_LANE_VIEWS_DIR)/harq_lane.lef
TOP_LANE_VIEW_LIBS = $(addprefix $(TOP_LANE_VIEWS_DIR)/harq_lane_,slow.lib fast.lib typ.lib)
TOP_LANE_VIEW_GDS = $(TOP_LANE_VIEWS_DIR)/harq_lane.gds

lane-views: $(TOP_LANE_VIEW_LEF) $(TOP_LANE_VIEW_LIBS)
	@if [ -f $(TOP_LANE_FINAL_RESULTS)/6_final.gds ]; then $(TOP_SUBMAKE) $(TOP_LANE_VIEW_GDS); \
	else echo "lane-views: no 6_final.gds in $(TOP_LANE_FINAL_RESULTS) yet, so no harq_lane.gds"; fi

# The lane's database goes into the views' stamps as it stands, so that making the views
# never makes the lane again.
TOP_LANE_VIEW_STAMPS = $(HARQ_ROOT)/build/harq_lane/stamps/views
TOP_LANE_VIEW_SDCS = $(TOP_LANE_VIEW_SDC) $(HARQ_ROOT)/constraints/end_of_life.tcl /opt/signoff/sdc.tcl

$(eval $(call STAMP_RULE,$(TOP_LANE_VIEW_STAMPS)/gds.stamp,$(TOP_LANE_FINAL_RESULTS)/6_final.gds))
$(eval $(call STAMP_RULE,$(TOP_LANE_VIEW_STAMPS)/lef.stamp,$(TOP_LANE_STAGE) $(HARQ_ROOT)/flow/harq_top/lane_views.tcl))

# Once the lane is routed, its timing views read sign-off's own extraction of it (one
# folder for each variant, made again when the database changes in content), so that
# the top times the lane as sign-off extracts it (lane_views.tcl).
TOP_LANE_VIEW_RC = $(if $(filter $(TOP_LANE_FINAL_RESULTS)/6_final.odb,$(TOP_LANE_STAGE)),$(HARQ_ROOT)/build/signoff/lane_$(HARQ_LANE_VARIANT)_rc)
TOP_LANE_VIEW_RC_SPEFS = $(if $(TOP_LANE_VIEW_RC),$(addprefix $(TOP_LANE_VIEW_RC)/parasitics/,slow_1p08V_125C.spef \
	fast_1p32V_m40C.spef typ_1p20V_25C.spef))
ifneq ($(TOP_LANE_VIEW_RC),)
$(eval $(call STAMP_RULE,$(TOP_LANE_VIEW_STAMPS)/rc.stamp,$(TOP_LANE_FINAL_RESULTS)/6_final.odb))
$(TOP_LANE_VIEW_RC_SPEFS) &: $(TOP_LANE_VIEW_STAMPS)/rc.stamp
	signoff run signoff/harq_lane.toml -D variant=$(HARQ_LANE_VARIANT) --only parasitics --out $(TOP_LANE_VIEW_RC) -j 2
	for spef in $(TOP_LANE_VIEW_RC_SPEFS); do test -s $$spef || { echo "lane-views: no $$spef"; exit 1; }; done
endif

$(eval $(call STAMP_RULE,$(TOP_LANE_VIEW_STAMPS)/lib.stamp,$(TOP_LANE_STAGE) $(TOP_LANE_VIEW_SDCS) \
	$(HARQ_ROOT)/flow/harq_top/lane_views.tcl,$(TOP_LANE_VIEW_RC_SPEFS)))

$(TOP_LANE_VIEW_GDS): $(TOP_LANE_VIEW_STAMPS)/gds.stamp
	mkdir -p $(@D)
	cp $(TOP_LANE_FINAL_RESULTS)/6_final.gds $@

$(TOP_LANE_VIEW_LEF): $(TOP_LANE_VIEW_STAMPS)/lef.stamp
	@test -n "$(TOP_LANE_STAGE)" || { echo "lane-views: no placed or routed lane in $(TOP_LANE_RESULTS)"; exit 1; }
	mkdir -p $(@D)
	VIEW_CORNER=lef $(TOP_LANE_VIEW_RUN) > $(TOP_LANE_VIEWS_DIR)/harq_lane_lef.log 2>&1 || { tail -20 $(TOP_LANE_VIEWS_DIR)/harq_lane_lef.log; exit 1; }

# one corner a session
$(TOP_LANE_VIEWS_DIR)/harq_lane_%.lib: $(TOP_LANE_VIEW_STAMPS)/lib.stamp
	@test -n "$(TOP_LANE_STAGE)" || { echo "lane-views: no placed or routed lane in $(TOP_LANE_RESULTS)"; exit 1; }
	mkdir -p $(@D)
	VIEW_CORNER=$* $(TOP_LANE_VIEW_RUN) > $(TOP_LANE_VIEWS_DIR)/harq_lane_$*.log 2>&1 || { tail -20 $(TOP_LANE_VIEWS_DIR)/harq_lane_$*.log; exit 1; }

# Top stages on content stamps (flow/stamps.mk), in $(TOP_STAMPS): each stage runs its
# own ORFS steps when its hook scripts, config.mk, the lane views that it reads or the
# result before it change in content. The lane views go in as they stand (make
# lane-views writes them).
TOP_FLOW_DIR = $(HARQ_ROOT)/flow/harq_top
TOP_SDC_FILE = $(or $(SDC_FILE),$(HARQ_ROOT)/constraints/harq_top_flow.sdc)
TOP_SDCS = $(TOP_SDC_FILE) $(addprefix $(HARQ_ROOT)/constraints/,harq_top_func.sdc end_of_life.tcl) /opt/signoff/sdc.tcl
TOP_RTL = $(sort $(wildcard $(HARQ_ROOT)/rtl/*.v))
TOP_FLOORPLAN_HOOKS = $(addprefix $(TOP_FLOW_DIR)/,config.mk outline.tcl tracks.tcl scan.tcl scan_replace.tcl pins.tcl \
	macro_place.tcl regions.tcl rows.tcl pdn.tcl floorplan_checks.tcl checks.tcl strip.tcl)
TOP_PLACE_HOOKS = $(addprefix $(TOP_FLOW_DIR)/,scan.tcl ties.tcl after_global_place.tcl regroup.tcl place_checks.tcl \
	checks.tcl strip.tcl)
TOP_CTS_HOOKS = $(addprefix $(TOP_FLOW_DIR)/,clock.mk trunk.tcl cts.tcl clock_balance.tcl)
TOP_ROUTE_HOOKS = $(addprefix $(TOP_FLOW_DIR)/,global_route.tcl lane_row.tcl route_repair.tcl outline.tcl trunk_drops.tcl \
	trunk_drops_release.tcl) $(HARQ_ROOT)/flow/common/rc_signoff.tcl $(HARQ_ROOT)/flow/common/eco_hold.tcl
TOP_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
TOP_STAMPS = $(TOP_WORK)/stamps/base

# synthesis, then a check that every SDC object matched
$(eval $(call STAMP_RULE,$(TOP_STAMPS)/synth.stamp,$(TOP_FLOW_DIR)/config.mk $(TOP_RTL) $(TOP_SDCS) \
	$(TOP_LANE_VIEW_LEF) $(TOP_LANE_VIEW_LIBS)))

top-synth: $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc &: $(TOP_STAMPS)/synth.stamp
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	tclsh $(TOP_FLOW_DIR)/sdc_matches.tcl $(TOP_LOGS)/1_synth.log \
	  || { rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc; exit 1; }

# floorplan
$(eval $(call STAMP_RULE,$(TOP_STAMPS)/floorplan.stamp,$(TOP_FLOORPLAN_HOOKS) $(TOP_LANE_VIEW_LEF) \
	$(TOP_LANE_VIEWS_DIR)/harq_lane.v,$(TOP_RESULTS)/1_synth.odb \
	$(TOP_RESULTS)/1_synth.sdc))

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc &: $(TOP_STAMPS)/floorplan.stamp
	$(TOP_ORFS) do-floorplan

# placement
$(eval $(call STAMP_RULE,$(TOP_STAMPS)/place.stamp,$(TOP_FLOW_DIR)/config.mk $(TOP_PLACE_HOOKS),$(TOP_RESULTS)/2_floorplan.odb \
	$(TOP_RESULTS)/2_floorplan.sdc))

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc &: $(TOP_STAMPS)/place.stamp
	$(TOP_ORFS) do-place

# clock trunk and trees, routing, GDS
$(eval $(call STAMP_RULE,$(TOP_STAMPS)/cts.stamp,$(TOP_FLOW_DIR)/config.mk $(TOP_CTS_HOOKS) \
	$(HARQ_ROOT)/flow/common/rc_signoff.tcl $(TOP_SDCS) $(TOP_LANE_VIEW_LIBS),$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc))

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc &: $(TOP_STAMPS)/cts.stamp
	$(TOP_ORFS) do-cts

$(eval $(call STAMP_RULE,$(TOP_STAMPS)/route.stamp,$(TOP_FLOW_DIR)/config.mk $(TOP_ROUTE_HOOKS),$(TOP_RESULTS)/4_cts.odb \
	$(TOP_RESULTS)/4_cts.sdc))

top-route: $(TOP_RESULTS)/5_route.odb

# Repair after global routing and antenna repair run in route_repair.tcl (config.mk), with
# the lane row closed to the router (global_route.tcl); the stock antenna repair after
# detailed routing takes what is left.
$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc &: $(TOP_STAMPS)/route.stamp
	$(TOP_ORFS) do-route

# the lane GDS is merged into the top's
$(eval $(call STAMP_RULE,$(TOP_STAMPS)/final.stamp,$(TOP_FLOW_DIR)/config.mk $(TOP_LANE_VIEW_GDS),$(TOP_RESULTS)/5_route.odb \
	$(TOP_RESULTS)/5_route.sdc))

top-final: $(TOP_RESULTS)/6_final.odb

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds &: $(TOP_STAMPS)/final.stamp
	$(TOP_ORFS) do-finish do-gds

# floorplan, scan and constraint targets on the placed top, one session a mode
top-check: top-place
	for mode in func shift; do \
		TOP_MODE=$$mode $(TOP_ORFS) run RUN_SCRIPT=$(HARQ_ROOT)/scripts/check_top_floorplan.tcl \
			RUN_LOG_NAME_STEM=check_top_$$mode > $(TOP_WORK)/check_top_$$mode.log 2>&1; \
		status=$$?; grep -E '^(FAIL|check|floorplan|scan|timing):' $(TOP_WORK)/check_top_$$mode.log; \
		test $$status -eq 0 || { echo "top-check: $$mode check failed, see $(TOP_WORK)/check_top_$$mode.log"; exit 1; }; \
	done

# Timing and antenna ECO on the routed top (eco.tcl), then the stock final report,
# netlist, SPEF and GDS of its variant. It repairs against sign-off's own extraction of
# the source database and puts diodes at the gates that the router's antenna check
# reports on it. The source is the port-skew ECO (portskew, variant portskew_eco) unless
# TOP_ECO_SOURCE_VARIANT names another, such as the route stage's top (base, variant eco).
TOP_ECO_SOURCE_VARIANT ?= portskew
TOP_ECO_VARIANT ?= $(if $(filter base,$(TOP_ECO_SOURCE_VARIANT)),eco,$(TOP_ECO_SOURCE_VARIANT)_eco)
TOP_ECO_SOURCE = $(TOP_WORK)/results/ihp-sg13g2/harq_top/$(TOP_ECO_SOURCE_VARIANT)
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/harq_top/$(TOP_ECO_VARIANT)
TOP_BASE_RC = $(HARQ_ROOT)/build/signoff/top_base_rc
TOP_ECO_RC = $(HARQ_ROOT)/build/signoff/top_$(TOP_ECO_SOURCE_VARIANT)_rc
TOP_ECO = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT)

.PHONY: top-eco top-scan

# scan shift through every chain of the routed top and its lanes
top-scan:
	scripts/scan_top.sh --out build/scan_top

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_BASE_RC)/parasitics/slow_1p08V_125C.spef: $(TOP_RESULTS)/6_final.odb
	signoff run signoff/harq_top.toml -D variant=base --only parasitics --out $(TOP_BASE_RC) -j 2
	test -s $@ && test -s $(TOP_BASE_RC)/parasitics/fast_1p32V_m40C.spef

# sign-off's extraction of another ECO source, by the content of its database
ifneq ($(TOP_ECO_SOURCE_VARIANT),base)
$(eval $(call STAMP_RULE,$(TOP_WORK)/stamps/$(TOP_ECO_VARIANT)/source.stamp,$(TOP_ECO_SOURCE)/6_final.odb))

$(TOP_ECO_RC)/parasitics/slow_1p08V_125C.spef: $(TOP_WORK)/stamps/$(TOP_ECO_VARIANT)/source.stamp
	signoff run signoff/harq_top.toml -D variant=$(TOP_ECO_SOURCE_VARIANT) --only parasitics --out $(TOP_ECO_RC) -j 2
	test -s $@ && test -s $(TOP_ECO_RC)/parasitics/fast_1p32V_m40C.spef
endif

# Every net of an ECO's result is traced from its wires and pins, and a net in pieces
# fails the stage.
TOP_NET_OPENS = openroad -python -no_init -no_splash -exit $(HARQ_ROOT)/flow/common/net_opens.py
TOP_ECO_HOOKS = $(HARQ_ROOT)/flow/common/rc_signoff.tcl $(HARQ_ROOT)/flow/common/eco_hold.tcl $(HARQ_ROOT)/flow/common/eco_diodes.tcl \
	$(HARQ_ROOT)/flow/common/net_opens.py

TOP_ECO_INPUTS = $(TOP_ECO_HOOKS) $(TOP_FLOW_DIR)/config.mk $(TOP_SDCS) $(TOP_BASE_RC)/parasitics/fast_1p32V_m40C.spef
TOP_ECO_MADE = $(TOP_RESULTS)/6_final.odb $(TOP_BASE_RC)/parasitics/slow_1p08V_125C.spef
TOP_ECO_STAMPS = $(TOP_WORK)/stamps/$(TOP_ECO_VARIANT)

$(eval $(call STAMP_RULE,$(TOP_ECO_STAMPS)/eco.stamp,$(addprefix $(TOP_FLOW_DIR)/,eco.tcl lane_row.tcl outline.tcl route_fix_clock.tcl $(TOP_ECO_SCRIPT) $(TOP_ECO_SCRIPT_DEPS)) \
	$(HARQ_ROOT)/flow/harq_lane/route_fix.tcl $(TOP_ECO_HOOKS) $(TOP_FLOW_DIR)/config.mk $(TOP_SDCS) $(TOP_ECO_RC)/parasitics/fast_1p32V_m40C.spef,$(TOP_ECO_SOURCE)/6_final.odb \
	$(TOP_ECO_RC)/parasitics/slow_1p08V_125C.spef))

# The antenna check on the source database is in eco.tcl. When the detailed router
# leaves a net in pieces (DRT-0206), the ECO runs once more with those nets and their
# cells' other nets routed again (ECO_FREE_NETS); a second failure stops the stage.
# TOP_ECO_SCOPE size: setup repaired by sizes and pin swaps alone (eco.tcl)
TOP_ECO_SCOPE ?= all
# TOP_ECO_SCRIPT names a script that runs eco.tcl with a change of its own
# (eco_port_hold.tcl: more hold margin on the LLR inputs, TOP_ECO_PORT_HOLD in ns).
TOP_ECO_SCRIPT ?=
# TOP_ECO_SCRIPT_DEPS: the scripts (in flow/harq_top) that TOP_ECO_SCRIPT runs in turn,
# besides eco.tcl (eco_clock_antenna.tcl runs eco_port_hold.tcl).
TOP_ECO_SCRIPT_DEPS ?=
TOP_ECO_PORT_HOLD ?=
TOP_ECO_RUN = $(TOP_ECO) run RUN_SCRIPT=$(TOP_FLOW_DIR)/$(or $(TOP_ECO_SCRIPT),eco.tcl) ECO_SOURCE=$(TOP_ECO_SOURCE) \
	ECO_SPEF_DIR=$(TOP_ECO_RC)/parasitics ECO_REPAIR_SCOPE=$(TOP_ECO_SCOPE) ECO_PORT_HOLD=$(TOP_ECO_PORT_HOLD) \
	RUN_LOG_NAME_STEM=6_0_eco

# Nets that the ECO's routes leave in pieces (flow/common/net_opens.py) and the router's
# last markers are routed again on its result (flow/harq_lane/route_fix.tcl), and the
# stage fails if any is left.
TOP_ECO_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/harq_top/$(TOP_ECO_VARIANT)
TOP_ECO_FIX = $(TOP_ECO) run RUN_SCRIPT=$(HARQ_ROOT)/flow/harq_lane/route_fix.tcl FIX_ODB=$(TOP_ECO_RESULTS)/6_1_fill.odb \
	FIX_SDC=$(TOP_ECO_RESULTS)/6_1_fill.sdc FIX_DRC=$(TOP_ECO_REPORTS)/eco_route_drc.rpt RUN_LOG_NAME_STEM=6_0_route_fix
# Shorts that the fix leaves against held clock wiring: both nets routed again on the
# ECO's result (route_fix_clock.tcl).
TOP_ECO_FIX_CLOCK = $(TOP_ECO) run RUN_SCRIPT=$(TOP_FLOW_DIR)/route_fix_clock.tcl FIX_ODB=$(TOP_ECO_RESULTS)/6_1_fill.odb \
	FIX_DRC=$(TOP_ECO_REPORTS)/route_fix_drc.rpt RUN_LOG_NAME_STEM=6_0_route_fix_clock

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_STAMPS)/eco.stamp
	mkdir -p $(TOP_ECO_RESULTS)
	log=$(TOP_WORK)/$(TOP_ECO_VARIANT).log; \
	if ! $(TOP_ECO_RUN) > $$log 2>&1; then \
	  nets=$$(sed -n 's/^Error: checkConnectivity break, net \(.*\)$$/\1/p' $$log | sort -u | paste -sd' '); \
	  if [ -z "$$nets" ]; then tail -30 $$log; exit 1; fi; \
	  echo "top-eco: the router left $$nets in pieces; running the ECO again with them freed"; \
	  mv $$log $$log.first; \
	  $(TOP_ECO_RUN) ECO_FREE_NETS="$$nets" > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	fi
	grep -E '^(eco|eco_hold):' $(TOP_WORK)/$(TOP_ECO_VARIANT).log
	opens=$(TOP_ECO_RESULTS)/6_1_fill_opens.txt; \
	if ! NET_OPENS_ODB=$@ NET_OPENS_NETS=all NET_OPENS_REPORT=$$opens $(TOP_NET_OPENS) \
	    || grep -q '^violation type' $(TOP_ECO_REPORTS)/eco_route_drc.rpt; then \
	  cp $$opens $$opens.eco; \
	  if ! $(TOP_ECO_FIX) FIX_OPENS=$$opens.eco > $(TOP_WORK)/$(TOP_ECO_VARIANT)_fix.log 2>&1; then \
	    grep -q 'markers left after the fix' $(TOP_WORK)/$(TOP_ECO_VARIANT)_fix.log \
	      || { tail -30 $(TOP_WORK)/$(TOP_ECO_VARIANT)_fix.log; rm -f $@; exit 1; }; \
	    $(TOP_ECO_FIX_CLOCK) > $(TOP_WORK)/$(TOP_ECO_VARIANT)_fix_clock.log 2>&1 \
	      || { tail -30 $(TOP_WORK)/$(TOP_ECO_VARIANT)_fix_clock.log; rm -f $@; exit 1; }; \
	    grep -E '^route_fix_clock:' $(TOP_WORK)/$(TOP_ECO_VARIANT)_fix_clock.log; \
	  fi; \
	  grep -E '^route_fix:' $(TOP_WORK)/$(TOP_ECO_VARIANT)_fix.log; \
	  NET_OPENS_ODB=$@ NET_OPENS_NETS=all NET_OPENS_REPORT=$$opens $(TOP_NET_OPENS) || { rm -f $@; exit 1; }; \
	fi

$(eval $(call STAMP_RULE,$(TOP_ECO_STAMPS)/final.stamp,$(TOP_FLOW_DIR)/config.mk $(TOP_LANE_VIEW_GDS),$(TOP_ECO_RESULTS)/6_1_fill.odb))

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_STAMPS)/final.stamp
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO) do-6_report do-gds

# Port-register skew ECO on the routed top (eco_port_skew.tcl) as its own variant
# (portskew unless TOP_PORT_SKEW_VARIANT says otherwise): a clock buffer in front of each
# port register that sits more than 0.45 ns before the mean clock arrival, with only
# those nets routed again and the nets on the clock rules held as routed; then the stock
# final report, netlist, SPEF and GDS of that variant. It times against sign-off's
# extraction of the routed top.
TOP_PORT_SKEW_VARIANT ?= portskew
TOP_PORT_SKEW_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/harq_top/$(TOP_PORT_SKEW_VARIANT)
TOP_PORT_SKEW = $(TOP_ORFS) FLOW_VARIANT=$(TOP_PORT_SKEW_VARIANT)

.PHONY: top-port-skew

top-port-skew: $(TOP_PORT_SKEW_RESULTS)/6_final.gds

TOP_PORT_SKEW_STAMPS = $(TOP_WORK)/stamps/$(TOP_PORT_SKEW_VARIANT)

$(eval $(call STAMP_RULE,$(TOP_PORT_SKEW_STAMPS)/eco.stamp,$(TOP_FLOW_DIR)/eco_port_skew.tcl $(TOP_ECO_INPUTS),$(TOP_ECO_MADE)))

$(TOP_PORT_SKEW_RESULTS)/6_1_fill.odb: $(TOP_PORT_SKEW_STAMPS)/eco.stamp
	mkdir -p $(TOP_PORT_SKEW_RESULTS)
	$(TOP_PORT_SKEW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_port_skew.tcl ECO_SOURCE=$(TOP_RESULTS) \
	  ECO_SPEF_DIR=$(TOP_BASE_RC)/parasitics RUN_LOG_NAME_STEM=6_0_port_skew > $(TOP_WORK)/$(TOP_PORT_SKEW_VARIANT).log 2>&1 \
	  || { tail -30 $(TOP_WORK)/$(TOP_PORT_SKEW_VARIANT).log; exit 1; }
	grep -E '^(eco_port_skew|eco_hold):' $(TOP_WORK)/$(TOP_PORT_SKEW_VARIANT).log
	NET_OPENS_ODB=$@ NET_OPENS_NETS=all NET_OPENS_REPORT=$(TOP_PORT_SKEW_RESULTS)/6_1_fill_opens.txt $(TOP_NET_OPENS) \
	  || { rm -f $@; exit 1; }

$(eval $(call STAMP_RULE,$(TOP_PORT_SKEW_STAMPS)/final.stamp,$(TOP_FLOW_DIR)/config.mk $(TOP_LANE_VIEW_GDS),$(TOP_PORT_SKEW_RESULTS)/6_1_fill.odb))

$(TOP_PORT_SKEW_RESULTS)/6_final.gds: $(TOP_PORT_SKEW_STAMPS)/final.stamp
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_PORT_SKEW_RESULTS)/6_final.sdc
	$(TOP_PORT_SKEW) do-6_report do-gds

# The routed top of record, as flow/variants.mk names it: the port-skew ECO (portskew)
# or the timing and antenna ECO after it (portskew_eco).
TOP_RECORD_STAGES_portskew := top-final top-port-skew
TOP_RECORD_STAGES_portskew_eco := top-final top-port-skew top-eco
TOP_RECORD_STAGES_slew_eco := top-final top-port-skew top-eco top-slew-eco
TOP_RECORD_STAGES_slew_eco2 := top-final top-port-skew top-eco top-slew-eco top-slew-eco2
TOP_RECORD_STAGES_slew_eco3 := top-final top-port-skew top-eco top-slew-eco top-slew-eco2 top-slew-eco3
TOP_RECORD_STAGES_slew_eco4 := top-final top-port-skew top-eco top-slew-eco top-slew-eco2 top-slew-eco3 top-slew-eco4
TOP_RECORD_STAGES_slew_eco5 := top-final top-port-skew top-eco top-slew-eco top-slew-eco2 top-slew-eco3 top-slew-eco4 \
	top-slew-eco5
# Three more timing ECOs, each on the one before, for the nets that the one before routed
# past its margin and the long nets to the ports (variants slew_eco and slew_eco2), and
# for the lanes' read-out outputs once the lane views of run 18 replaced run 11's
# (slew_eco3), for the lane views of run 20 (slew_eco4), and for those views written from
# sign-off's extraction of the lane (slew_eco5).
.PHONY: top-slew-eco top-slew-eco2 top-slew-eco3 top-slew-eco4 top-slew-eco5
top-slew-eco:
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=portskew_eco TOP_ECO_VARIANT=slew_eco

top-slew-eco2: top-slew-eco
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=slew_eco TOP_ECO_VARIANT=slew_eco2

top-slew-eco3: top-slew-eco2
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=slew_eco2 TOP_ECO_VARIANT=slew_eco3

top-slew-eco4: top-slew-eco3
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=slew_eco3 TOP_ECO_VARIANT=slew_eco4 TOP_ECO_SCOPE=size

top-slew-eco5: top-slew-eco4
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=slew_eco4 TOP_ECO_VARIANT=slew_eco5 TOP_ECO_SCOPE=size

# Thirteenth pass: the route stage's top with the trunk of commit c76ce58, and one timing
# and antenna ECO on it (eco13).
.PHONY: top-eco13
top-eco13:
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=base TOP_ECO_VARIANT=eco13

# A second round on eco13 for the 9 slow-corner slew pins that its new routes left (eco13b).
.PHONY: top-eco13b
top-eco13b: top-eco13
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=eco13 TOP_ECO_VARIANT=eco13b

# A third round on eco13b for the hold of the LLR inputs that flat timing reads (eco13c).
.PHONY: top-eco13c
top-eco13c: top-eco13b
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=eco13b TOP_ECO_VARIANT=eco13c TOP_ECO_SCRIPT=eco_port_hold.tcl \
	  TOP_ECO_PORT_HOLD=0.15

TOP_RECORD_STAGES_eco13 := top-final top-eco13
TOP_RECORD_STAGES_eco13b := top-final top-eco13 top-eco13b
TOP_RECORD_STAGES_eco13c := top-final top-eco13 top-eco13b top-eco13c

# Fifteenth pass: the route stage's top with the lane delay stages, and one timing and
# antenna ECO on it with the LLR inputs' extra hold margin of eco13c from the start
# (eco15), then a second round for the slew pins and the setup miss that the first
# one's routes left (eco15b).
.PHONY: top-eco15 top-eco15b
top-eco15:
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=base TOP_ECO_VARIANT=eco15 TOP_ECO_SCRIPT=eco_port_hold.tcl \
	  TOP_ECO_PORT_HOLD=0.15

top-eco15b: top-eco15
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=eco15 TOP_ECO_VARIANT=eco15b TOP_ECO_SCRIPT=eco_port_hold.tcl \
	  TOP_ECO_PORT_HOLD=0.15

# A third round on eco15b for the four slow-corner slew pins that its routes left (eco15c).
.PHONY: top-eco15c
top-eco15c: top-eco15b
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=eco15b TOP_ECO_VARIANT=eco15c TOP_ECO_SCRIPT=eco_port_hold.tcl \
	  TOP_ECO_PORT_HOLD=0.15

TOP_RECORD_STAGES_eco15 := top-final top-eco15
TOP_RECORD_STAGES_eco15b := top-final top-eco15 top-eco15b
TOP_RECORD_STAGES_eco15c := top-final top-eco15 top-eco15b top-eco15c

# Seventeenth pass: the route stage's top with the split word of the address generator and
# the drawn drops into the lane pins, and timing and antenna ECO rounds on it as on the
# fifteenth (eco17, then eco17b and eco17c on the one before each). The third round also
# puts a repeater at the driver of each net that still misses slew on the extraction,
# and gives the clock gate that the route stage left over the antenna ratio
# (clk_tap_east_6/A) a diode in its column (eco_clock_antenna.tcl).
.PHONY: top-eco17 top-eco17b top-eco17c
top-eco17:
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=base TOP_ECO_VARIANT=eco17 TOP_ECO_SCRIPT=eco_port_hold.tcl \
	  TOP_ECO_PORT_HOLD=0.15

top-eco17b: top-eco17
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=eco17 TOP_ECO_VARIANT=eco17b TOP_ECO_SCRIPT=eco_port_hold.tcl \
	  TOP_ECO_PORT_HOLD=0.15

top-eco17c: top-eco17b
	$(TOP_SUBMAKE) top-eco TOP_ECO_SOURCE_VARIANT=eco17b TOP_ECO_VARIANT=eco17c TOP_ECO_SCRIPT=eco_clock_antenna.tcl \
	  TOP_ECO_SCRIPT_DEPS=eco_port_hold.tcl TOP_ECO_PORT_HOLD=0.15

TOP_RECORD_STAGES_eco17 := top-final top-eco17
TOP_RECORD_STAGES_eco17b := top-final top-eco17 top-eco17b
TOP_RECORD_STAGES_eco17c := top-final top-eco17 top-eco17b top-eco17c

.PHONY: top-record
top-record:
	@test -n "$(TOP_RECORD_STAGES_$(HARQ_TOP_VARIANT))" \
	  || { echo "top-record: no stages for the variant $(HARQ_TOP_VARIANT)"; exit 1; }
	$(TOP_SUBMAKE) $(TOP_RECORD_STAGES_$(HARQ_TOP_VARIANT))
