# Checks across the hierarchy that the sign-off command does not make

FLAT_WORK         := $(CURDIR)/build/flat_checks
FLAT_TOP_RESULTS  := $(CURDIR)/build/harq_top/results/ihp-sg13g2/harq_top/$(HARQ_TOP_VARIANT)
FLAT_LANE_RESULTS := $(CURDIR)/build/harq_lane/results/ihp-sg13g2/harq_lane/$(HARQ_LANE_VARIANT)
FLAT_FLOW_HOME    := $(or $(FLOW_HOME),/opt/orfs/flow)
FLAT_OPENROAD      = FLOW_HOME=$(FLAT_FLOW_HOME) openroad -no_init -no_splash -threads 3 -exit
FLAT_TIMING        = FLOW_HOME=$(FLAT_FLOW_HOME) scripts/flat_timing.sh --threads 3

# Parasitics as sign-off extracted them (its scaled OpenRCX result of each level, from
# the runs that make signoff records), linked under the corner names that the flat
# scripts use. Extra options for flat-timing and clock-flat, such as --no-top-spef
# before the top is routed (the run is then marked as an estimate), replace them.
FLAT_SIGNOFF   ?= $(CURDIR)/build/signoff
FLAT_RC        := $(FLAT_WORK)/rc
FLAT_RC_ARGS    = --top-spef $(FLAT_RC)/top_{corner}.spef --lane-spef $(FLAT_RC)/lane_{corner}.spef
FLAT_TIMING_ARGS ?= $(FLAT_RC_ARGS)

.PHONY: flat-rc

flat-rc:
	mkdir -p $(FLAT_RC)
	for level in lane top; do \
	  for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    spef=$(FLAT_SIGNOFF)/harq_$$level/parasitics/$${corner#*:}.spef; \
	    test -s $$spef || { echo "flat-rc: no sign-off parasitics $$spef"; exit 1; }; \
	    ln -sfn $$spef $(FLAT_RC)/$${level}_$${corner%%:*}.spef; \
	  done; \
	done

# latest top database from placement on
FLAT_TOP_ODB = $(lastword $(wildcard $(addprefix $(FLAT_TOP_RESULTS)/,3_place.odb 6_final.odb)))

.PHONY: flat-checks flat-timing clock-flat trunk-report partition-check clock-path-slew
.PHONY: flat-checks-selftest clock-path-slew-selftest

flat-checks: flat-timing clock-flat trunk-report partition-check clock-path-slew

flat-timing: $(if $(filter $(FLAT_RC_ARGS),$(FLAT_TIMING_ARGS)),flat-rc)
	$(FLAT_TIMING) --out $(FLAT_WORK)/timing $(FLAT_TIMING_ARGS)

clock-flat: $(if $(filter $(FLAT_RC_ARGS),$(FLAT_TIMING_ARGS)),flat-rc)
	$(FLAT_TIMING) --clock --out $(FLAT_WORK)/clock $(FLAT_TIMING_ARGS)

trunk-report:
	mkdir -p $(FLAT_WORK)/trunk
	TRUNK_CSV=$(FLAT_WORK)/trunk/trunk.csv $(FLAT_OPENROAD) scripts/trunk_report.tcl \
	  > $(FLAT_WORK)/trunk/trunk.log 2>&1; status=$$?; \
	grep -E '^(FAIL|trunk):' $(FLAT_WORK)/trunk/trunk.log; \
	test $$status -eq 0 && grep -q '^trunk: PASS' $(FLAT_WORK)/trunk/trunk.log

partition-check:
	mkdir -p $(FLAT_WORK)/partition
	TOP_ODB=$(FLAT_TOP_ODB) PARTITION_CSV=$(FLAT_WORK)/partition/partition.csv \
	  $(FLAT_OPENROAD) scripts/partition_check.tcl > $(FLAT_WORK)/partition/partition.log 2>&1; status=$$?; \
	grep -E '^(FAIL|partition):' $(FLAT_WORK)/partition/partition.log; \
	test $$status -eq 0 && grep -q '^partition: PASS' $(FLAT_WORK)/partition/partition.log

# Slew on the clock network against the SDC's -clock_path limit, which the sign-off
# command's slew check does not apply to a propagated clock. It reads the sign-off
# folders of both levels, and a missing one fails the check.
CLOCK_SLEW_SIGNOFF_LANE ?= $(FLAT_SIGNOFF)/harq_lane
CLOCK_SLEW_SIGNOFF_TOP  ?= $(FLAT_SIGNOFF)/harq_top
CLOCK_SLEW_WORK         := $(FLAT_WORK)/clock_slew

clock-path-slew:
	mkdir -p $(CLOCK_SLEW_WORK)
	CLOCK_SLEW_DIRS="$(CLOCK_SLEW_SIGNOFF_LANE) $(CLOCK_SLEW_SIGNOFF_TOP)" CLOCK_SLEW_WORK=$(CLOCK_SLEW_WORK) \
	  CLOCK_SLEW_CSV=$(CLOCK_SLEW_WORK)/clock_slew.csv $(FLAT_OPENROAD) scripts/clock_path_slew.tcl \
	  > $(CLOCK_SLEW_WORK)/clock_slew.log 2>&1; status=$$?; \
	grep -E '^(FAIL|clock_path_slew):' $(CLOCK_SLEW_WORK)/clock_slew.log; \
	test $$status -eq 0 && grep -q '^clock_path_slew: PASS' $(CLOCK_SLEW_WORK)/clock_slew.log

# Each check must fail on its bad case in tests/cases and on a missing input.
# The timing cases take their netlists from the placed top and the latest lane
# database from the clock tree on.
FLAT_SELFTEST := $(FLAT_WORK)/selftest
FLAT_KIT_LEF  := $(FLAT_FLOW_HOME)/platforms/ihp-sg13g2/lef
FLAT_LANE_ODB  = $(lastword $(wildcard $(addprefix $(FLAT_LANE_RESULTS)/,4_cts.odb 6_final.odb)))
# (the placed top is the route stage's base: an ECO variant's folder holds no placement)
FLAT_TOP_PLACED := $(CURDIR)/build/harq_top/results/ihp-sg13g2/harq_top/base/3_place.odb
FLAT_BAD_TIMING = $(FLAT_TIMING) --no-top-spef --top-odb $(FLAT_TOP_PLACED) \
	--lane-odb $(or $(FLAT_LANE_ODB),$(FLAT_LANE_RESULTS)/4_cts.odb) --modes func --corners slow

define FLAT_EXPECT
	if $(3) > $(FLAT_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed, see $(FLAT_SELFTEST)/$(1).log"; exit 1; fi; \
	grep -qE '$(2)' $(FLAT_SELFTEST)/$(1).log \
	  || { echo "selftest: $(1) failed without '$(2)', see $(FLAT_SELFTEST)/$(1).log"; exit 1; }; \
	echo "selftest: $(1) fails as it must"
endef

flat-checks-selftest: clock-path-slew-selftest
	rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	printf '%s\n' "read_lef $(FLAT_KIT_LEF)/sg13g2_tech.lef" "read_lef $(FLAT_KIT_LEF)/sg13g2_stdcell.lef" \
	  "read_def tests/cases/trunk_report/off_rule.def" "write_db $(FLAT_SELFTEST)/off_rule.odb" \
	  > $(FLAT_SELFTEST)/off_rule.tcl
	printf '%s\n' "read_lef $(FLAT_KIT_LEF)/sg13g2_tech.lef" "read_lef build/harq_lane/views/harq_lane.lef" \
	  "read_def tests/cases/partition_check/wide_channel.def" "write_db $(FLAT_SELFTEST)/wide_channel.odb" \
	  > $(FLAT_SELFTEST)/wide_channel.tcl
	$(FLAT_OPENROAD) $(FLAT_SELFTEST)/off_rule.tcl > $(FLAT_SELFTEST)/off_rule_db.log 2>&1
	$(FLAT_OPENROAD) $(FLAT_SELFTEST)/wide_channel.tcl > $(FLAT_SELFTEST)/wide_channel_db.log 2>&1
	@$(call FLAT_EXPECT,trunk_width,\(width\),TRUNK_LEVELS=lane TRUNK_LANE_ODB=$(FLAT_SELFTEST)/off_rule.odb \
	  TRUNK_CSV=$(FLAT_SELFTEST)/trunk.csv $(FLAT_OPENROAD) scripts/trunk_report.tcl)
	@grep -q '(layer)' $(FLAT_SELFTEST)/trunk_width.log && grep -q '(spacing)' $(FLAT_SELFTEST)/trunk_width.log \
	  && grep -q '^trunk: FAIL, 3 faults' $(FLAT_SELFTEST)/trunk_width.log \
	  || { echo "selftest: trunk report missed a layer or spacing fault"; exit 1; }
	@$(call FLAT_EXPECT,trunk_missing,cannot read,TRUNK_LEVELS=lane TRUNK_LANE_ODB=$(FLAT_SELFTEST)/none.odb \
	  $(FLAT_OPENROAD) scripts/trunk_report.tcl)
	@$(call FLAT_EXPECT,partition_channel,channel between u_lane1 and u_lane2 is 150.00 um,\
	  TOP_ODB=$(FLAT_SELFTEST)/wide_channel.odb $(FLAT_OPENROAD) scripts/partition_check.tcl)
	@grep -q 'not in one row' $(FLAT_SELFTEST)/partition_channel.log \
	  || { echo "selftest: partition check missed the lane out of row"; exit 1; }
	@$(call FLAT_EXPECT,partition_missing,cannot read,TOP_ODB=$(FLAT_SELFTEST)/none.odb \
	  $(FLAT_OPENROAD) scripts/partition_check.tcl)
	@$(call FLAT_EXPECT,flat_timing_update,^flat: setup WNS .* to u_lane[0-3]/u_in/pin_valid,$(FLAT_BAD_TIMING) \
	  --lane-spef tests/cases/flat_timing/slow_update.spef --out $(FLAT_SELFTEST)/timing)
	@grep -q '^FAIL: setup' $(FLAT_SELFTEST)/flat_timing_update.log \
	  || { echo "selftest: flat timing did not fail on setup"; exit 1; }
	@$(call FLAT_EXPECT,flat_timing_missing,cannot read,$(FLAT_TIMING) --top-netlist $(FLAT_SELFTEST)/none.v \
	  --modes func --corners slow --out $(FLAT_SELFTEST)/timing_missing)
	@$(call FLAT_EXPECT,clock_flat_pin,insertion delay [0-9.]+ ns is over 5.1,$(FLAT_BAD_TIMING) --clock \
	  --lane-spef tests/cases/clock_flat/slow_clock_pin.spef --out $(FLAT_SELFTEST)/clock)
	@echo "selftest: every flat check fails on its bad case"

# The clock-path slew cases are sign-off folders of one corner around a small design
# (tests/cases/clock_path_slew), made here with the sta.tcl lines that the check reads.
CLOCK_SLEW_CASES := tests/cases/clock_path_slew
CLOCK_SLEW_RUN    = CLOCK_SLEW_WORK=$(FLAT_SELFTEST)/work_$(1) CLOCK_SLEW_DIRS=$(FLAT_SELFTEST)/$(1) \
	$(FLAT_OPENROAD) scripts/clock_path_slew.tcl

define CLOCK_SLEW_FOLDER
	mkdir -p $(FLAT_SELFTEST)/$(1)/layout $(FLAT_SELFTEST)/$(1)/parasitics $(FLAT_SELFTEST)/$(1)/timing/func/slow_1p08V_125C \
	  && cp $(FLAT_SELFTEST)/clock_leaf.odb $(FLAT_SELFTEST)/$(1)/layout/final.odb \
	  && cp $(CLOCK_SLEW_CASES)/clock_leaf.spef $(FLAT_SELFTEST)/$(1)/parasitics/slow_1p08V_125C.spef \
	  && printf '%s\n' 'namespace eval ::so {}' 'set ::so::odb "$(FLAT_SELFTEST)/$(1)/layout/final.odb"' \
	  'set ::so::libs [list "$(FLAT_FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]' \
	  'set ::so::spef "$(FLAT_SELFTEST)/$(1)/parasitics/slow_1p08V_125C.spef"' \
	  'set ::so::sdc [list "$(CLOCK_SLEW_CASES)/$(2).sdc"]' \
	  'set ::so::vars [list SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE func]' \
	  'set ::so::root "$(CURDIR)"' 'set ::so::sdc_procs "/opt/signoff/sdc.tcl"' 'source $$::so::sdc_procs' \
	  > $(FLAT_SELFTEST)/$(1)/timing/func/slow_1p08V_125C/sta.tcl
endef

clock-path-slew-selftest: FLAT_SELFTEST = $(CLOCK_SLEW_WORK)/selftest
clock-path-slew-selftest:
	rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	printf '%s\n' "read_lef $(FLAT_KIT_LEF)/sg13g2_tech.lef" "read_lef $(FLAT_KIT_LEF)/sg13g2_stdcell.lef" \
	  "read_def $(CLOCK_SLEW_CASES)/clock_leaf.def" "write_db $(FLAT_SELFTEST)/clock_leaf.odb" \
	  > $(FLAT_SELFTEST)/clock_leaf.tcl
	$(FLAT_OPENROAD) $(FLAT_SELFTEST)/clock_leaf.tcl > $(FLAT_SELFTEST)/clock_leaf_db.log 2>&1
	@$(call CLOCK_SLEW_FOLDER,over,limited)
	@$(call CLOCK_SLEW_FOLDER,unlimited,unlimited)
	@$(call CLOCK_SLEW_FOLDER,unclocked,unclocked)
	@$(call CLOCK_SLEW_FOLDER,no_layout,limited) && rm $(FLAT_SELFTEST)/no_layout/layout/final.odb
	@$(call FLAT_EXPECT,clock_slew_over,^FAIL: over func slow_1p08V_125C: root/X rise slew [0-9.]+ ns over 0.4000 ns,\
	  $(call CLOCK_SLEW_RUN,over))
	@grep -q ': reg0/CLK rise slew' $(FLAT_SELFTEST)/clock_slew_over.log \
	  && grep -q ': gate/CLK rise slew' $(FLAT_SELFTEST)/clock_slew_over.log \
	  && grep -q ' 7 pins judged, .* 3 over$$' $(FLAT_SELFTEST)/clock_slew_over.log \
	  || { echo "selftest: clock-path slew missed a pin on the heavy leaf or judged a data pin"; exit 1; }
	@$(call FLAT_EXPECT,clock_slew_unlimited,clk has no -clock_path limit in mode func,$(call CLOCK_SLEW_RUN,unlimited))
	@$(call FLAT_EXPECT,clock_slew_unclocked,no pin on a clock network,$(call CLOCK_SLEW_RUN,unclocked))
	@$(call FLAT_EXPECT,clock_slew_missing,cannot read .*/no_layout/layout/final.odb,$(call CLOCK_SLEW_RUN,no_layout))
	@$(call FLAT_EXPECT,clock_slew_no_folder,no sign-off folder .*/none,$(call CLOCK_SLEW_RUN,none))
	@echo "selftest: the clock-path slew check fails on each bad case"
