# Hand-off views of both levels from the databases of record (flow/variants.mk)

VIEWS_DIR      := $(CURDIR)/build/views
VIEWS_PLATFORM  = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
VIEWS_OPENROAD  = openroad -no_init -no_splash -threads 2 -exit $(CURDIR)/scripts/hand_off_views.tcl
VIEWS_CORNERS  := slow typ fast

# Commit of the flow that built each database of record, from its run record
# (runs/lane_route.rst, run 20; runs/second_pass.rst, seventeenth pass). Set it anew when a
# variant is built again; the manifest lists the flow files changed since.
VIEWS_FLOW_COMMIT_harq_lane ?= c6152de
VIEWS_FLOW_COMMIT_harq_top  ?= f25ad25
VIEWS_FLOW_FILES_harq_lane  := flow/harq_lane flow/flow.mk constraints/harq_lane_func.sdc \
	constraints/harq_lane_shift.sdc constraints/end_of_life.tcl
VIEWS_FLOW_FILES_harq_top   := flow/harq_top flow/harq_top.mk constraints/harq_top_flow.sdc \
	constraints/harq_top_func.sdc constraints/harq_top_shift.sdc constraints/end_of_life.tcl

VIEWS_DB_harq_lane := $(CURDIR)/build/harq_lane/results/ihp-sg13g2/harq_lane/$(HARQ_LANE_VARIANT)
VIEWS_DB_harq_top  := $(CURDIR)/build/harq_top/results/ihp-sg13g2/harq_top/$(HARQ_TOP_VARIANT)
VIEWS_VARIANT_harq_lane := $(HARQ_LANE_VARIANT)
VIEWS_VARIANT_harq_top  := $(HARQ_TOP_VARIANT)

# cell views behind the pins, for the abstracts' antenna data
VIEWS_ANTENNA_harq_lane = $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(VIEWS_PLATFORM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
VIEWS_ANTENNA_harq_top  = $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(VIEWS_DIR)/harq_lane/harq_lane.lef

# The top's Liberty views time the lanes through the lane's own hand-off views.
VIEWS_BLOCK_LIBS_harq_top = $(VIEWS_DIR)/harq_lane/harq_lane_%c.lib
VIEWS_NEEDS_harq_top = $(VIEWS_DIR)/harq_lane/harq_lane.lef $(VIEWS_DIR)/harq_lane/harq_lane_%.lib

# The views take each database as it stands, through content stamps: listing the database
# itself would let the top's date-based stage rules rebuild it.
VIEWS_STAMP = $(VIEWS_DIR)/stamps/$(1)

VIEWS_SPEF_slow := slow_1p08V_125C
VIEWS_SPEF_typ  := typ_1p20V_25C
VIEWS_SPEF_fast := fast_1p32V_m40C

.PHONY: views views-lane views-top

views: views-lane views-top

views-lane: $(VIEWS_DIR)/harq_lane/MANIFEST

views-top: $(VIEWS_DIR)/harq_top/MANIFEST

# $(call VIEWS_LEVEL,LEVEL)
define VIEWS_LEVEL
$(1)_VIEW_FILES := $(1).gds $(1).lef $(1).v $(foreach c,$(VIEWS_CORNERS),$(1)_$(c).lib $(1)_$(c).spef) \
	$(1)_func.sdc $(1)_shift.sdc

$(eval $(call STAMP_RULE,$(call VIEWS_STAMP,$(1)_odb),$(VIEWS_DB_$(1))/6_final.odb))
$(eval $(call STAMP_RULE,$(call VIEWS_STAMP,$(1)_gds),$(VIEWS_DB_$(1))/6_final.gds))

# Sign-off's extraction of the database, one SPEF a corner; the run must name the same database.
$(VIEWS_DIR)/extract/$(1)/report.json: $(call VIEWS_STAMP,$(1)_odb) signoff/$(1).toml
	signoff run signoff/$(1).toml -D variant=$(VIEWS_VARIANT_$(1)) --only parasitics \
	  --out $(VIEWS_DIR)/extract/$(1) -j 2 > $(VIEWS_DIR)/extract_$(1).log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/extract_$(1).log; exit 1; }
	grep -q '^PASS *parasitics' $(VIEWS_DIR)/extract_$(1).log
	grep -q "\"$$$$(sha256sum < $(VIEWS_DB_$(1))/6_final.odb | cut -d' ' -f1)\"" $$@ \
	  || { echo "FAIL: $$@ names another database than $(VIEWS_DB_$(1))/6_final.odb"; exit 1; }

$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(VIEWS_DIR)/extract/$(1)/report.json
	mkdir -p $$(@D)
	test -s $(VIEWS_DIR)/extract/$(1)/parasitics/$$(VIEWS_SPEF_$$*).spef
	cp $(VIEWS_DIR)/extract/$(1)/parasitics/$$(VIEWS_SPEF_$$*).spef $$@

$(VIEWS_DIR)/$(1)/$(1).gds: $(call VIEWS_STAMP,$(1)_gds)
	mkdir -p $$(@D)
	cp $(VIEWS_DB_$(1))/6_final.gds $$@

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# abstract with antenna data, and the netlist of every cell with a signal pin
$(VIEWS_DIR)/$(1)/$(1).v: $(VIEWS_DIR)/$(1)/$(1).lef

$(VIEWS_DIR)/$(1)/$(1).lef: $(call VIEWS_STAMP,$(1)_odb) scripts/hand_off_views.tcl $(filter %.lef,$(VIEWS_NEEDS_$(1)))
	mkdir -p $$(@D)
	VIEW_LEVEL=$(1) VIEW_KIND=physical VIEW_DIR=$$(@D) VIEW_ODB=$(VIEWS_DB_$(1))/6_final.odb PLATFORM_DIR=$(VIEWS_PLATFORM) \
	  VIEW_ANTENNA_LEFS="$(VIEWS_ANTENNA_$(1))" $(VIEWS_OPENROAD) > $$(@D)/physical.log 2>&1 \
	  || { tail -5 $$(@D)/physical.log; rm -f $$@; exit 1; }
	grep '^views:' $$(@D)/physical.log

# one corner a session
$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(call VIEWS_STAMP,$(1)_odb) $(VIEWS_DIR)/$(1)/$(1)_%.spef constraints/$(1)_func.sdc \
		constraints/end_of_life.tcl scripts/hand_off_views.tcl $(filter %.lib,$(VIEWS_NEEDS_$(1)))
	VIEW_LEVEL=$(1) VIEW_KIND=$$* VIEW_DIR=$$(@D) VIEW_ODB=$(VIEWS_DB_$(1))/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$$*.spef \
	  VIEW_SDC=constraints/$(1)_func.sdc PLATFORM_DIR=$(VIEWS_PLATFORM) \
	  $(if $(VIEWS_BLOCK_LIBS_$(1)),VIEW_BLOCK_LIBS=$(VIEWS_BLOCK_LIBS_$(1))) \
	  $(VIEWS_OPENROAD) > $$(@D)/liberty_$$*.log 2>&1 || { tail -5 $$(@D)/liberty_$$*.log; rm -f $$@; exit 1; }
	grep '^views:' $$(@D)/liberty_$$*.log

# flow/views.mk too, since the manifest names VIEWS_FLOW_COMMIT from it
$(VIEWS_DIR)/$(1)/MANIFEST: $$(addprefix $(VIEWS_DIR)/$(1)/,$$($(1)_VIEW_FILES)) scripts/views_manifest.sh flow/views.mk
	scripts/views_manifest.sh --dir $$(@D) --variant $(VIEWS_VARIANT_$(1)) --database $(VIEWS_DB_$(1))/6_final.odb \
	  --extraction $(VIEWS_DIR)/extract/$(1)/report.json --flow-commit $(VIEWS_FLOW_COMMIT_$(1)) \
	  --flow-files "$(VIEWS_FLOW_FILES_$(1))" $$($(1)_VIEW_FILES)
endef

$(eval $(call VIEWS_LEVEL,harq_lane))
$(eval $(call VIEWS_LEVEL,harq_top))

# Read-back of the views as the chip reads them: slow and fast, one session each. It reads
# whatever build/views holds, and builds nothing.
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_READBACK = PLATFORM_DIR=$(VIEWS_PLATFORM) openroad -no_init -no_splash -threads 2 -exit \
	$(CURDIR)/scripts/views_readback.tcl

.PHONY: views-check views-check-selftest views-compare-harq_lane views-compare-harq_top

views-check: views-compare-harq_lane views-compare-harq_top
	mkdir -p $(VIEWS_CHECK)
	for corner in slow fast; do \
	  log=$(VIEWS_CHECK)/readback_$$corner.log; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner $(VIEWS_READBACK) > $$log 2>&1; status=$$?; \
	  grep -E '^(FAIL|readback):' $$log; \
	  test $$status -eq 0 && grep -q "^readback: PASS $$corner" $$log \
	    || { echo "views-check: $$corner failed, see $$log"; exit 1; }; \
	done

# Boundary slack of each level's Liberty views against the level timed flat, from the
# netlists and SPEFs of the same views folder, at slow and fast, one sta session a side
# and corner. A {corner} in a path is replaced by the corner's name.
# The 20 ps tolerance covers the clock-to-output arcs, which take the level above's 9% cell
# derate on the block's own wires where flat timing gives wires 5% (16 ps of setup at the
# lane's outputs), and is a third of the least error (62 ps) that a check arc without the
# end-of-life derate gave at the lane's inputs.
VIEWS_COMPARE_TOLERANCE ?= 0.020
VIEWS_FLOW_HOME = $(or $(FLOW_HOME),/opt/orfs/flow)
VIEWS_COMPARE = FLOW_HOME=$(VIEWS_FLOW_HOME) timeout 3600 sta -no_init -no_splash -threads 2 -exit \
	$(CURDIR)/scripts/views_compare.tcl
VIEWS_COMPARE_NETLIST_harq_lane ?= $(VIEWS_DIR)/harq_lane/harq_lane.v
VIEWS_COMPARE_LIB_harq_lane     ?= $(VIEWS_DIR)/harq_lane/harq_lane_{corner}.lib
VIEWS_COMPARE_SPEF_harq_lane    ?= $(VIEWS_DIR)/harq_lane/harq_lane_{corner}.spef
VIEWS_COMPARE_NETLIST_harq_top  ?= $(VIEWS_DIR)/harq_top/harq_top.v
VIEWS_COMPARE_LIB_harq_top      ?= $(VIEWS_DIR)/harq_top/harq_top_{corner}.lib
VIEWS_COMPARE_SPEF_harq_top     ?= $(VIEWS_DIR)/harq_top/harq_top_{corner}.spef
VIEWS_COMPARE_SDC_harq_lane     ?= constraints/harq_lane_func.sdc
VIEWS_COMPARE_SDC_harq_top      ?= constraints/harq_top_func.sdc

# the top is timed flat with the lane's netlist and SPEF under each lane instance
VIEWS_COMPARE_BELOW_harq_top = COMPARE_LANE_NETLIST=$(VIEWS_COMPARE_NETLIST_harq_lane) \
	COMPARE_LANE_SPEF=$${lane_spef//\{corner\}/$$corner}

# the block of tests/cases/views_compare is a level too, for the self-test
views-compare-harq_lane views-compare-harq_top views-compare-block: views-compare-%:
	out=$(VIEWS_CHECK)/compare_$*; rm -rf $$out && mkdir -p $$out; \
	lane_spef='$(VIEWS_COMPARE_SPEF_harq_lane)'; netlist='$(VIEWS_COMPARE_NETLIST_$*)'; \
	lib='$(VIEWS_COMPARE_LIB_$*)'; spef='$(VIEWS_COMPARE_SPEF_$*)'; \
	for corner in slow fast; do \
	  for side in flat view; do \
	    run=$$out/$${side}_$$corner; \
	    COMPARE_SIDE=$$side COMPARE_CORNER=$$corner COMPARE_LEVEL=$* COMPARE_SDC=$(VIEWS_COMPARE_SDC_$*) \
	      COMPARE_CSV=$$run.csv COMPARE_NETLIST=$$netlist COMPARE_LIB=$${lib//\{corner\}/$$corner} \
	      COMPARE_SPEF=$${spef//\{corner\}/$$corner} $(VIEWS_COMPARE_BELOW_$*) $(VIEWS_COMPARE) > $$run.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|compare):' $$run.log; \
	    test $$status -eq 0 && test -s $$run.csv \
	      || { echo "views-compare: $* $$side $$corner failed, see $$run.log"; exit 1; }; \
	  done; \
	done; \
	COMPARE_SIDE=compare COMPARE_TOLERANCE=$(VIEWS_COMPARE_TOLERANCE) COMPARE_FLAT="$$out/flat_slow.csv $$out/flat_fast.csv" \
	  COMPARE_VIEW="$$out/view_slow.csv $$out/view_fast.csv" tclsh scripts/views_compare.tcl > $$out/compare.log 2>&1; \
	status=$$?; grep -E '^(FAIL|compare: (largest|PASS|FAIL))' $$out/compare.log; \
	test $$status -eq 0 && grep -q '^compare: PASS' $$out/compare.log \
	  || { echo "views-compare: $* failed, see $$out/compare.log"; exit 1; }

# The read-back must fail on an empty views folder, a truncated lane LEF and a netlist
# cell that no view defines.
VIEWS_SELFTEST := $(VIEWS_CHECK)/selftest

define VIEWS_EXPECT_FAIL
	if VIEWS_DIR=$(2) VIEWS_CORNER=slow $(VIEWS_READBACK) > $(VIEWS_SELFTEST)/$(1).log 2>&1; then \
	  echo "views-check-selftest: $(1) passed, a failure was expected"; exit 1; fi; \
	grep -E '^FAIL' $(VIEWS_SELFTEST)/$(1).log \
	  || { echo "views-check-selftest: $(1) stopped without a FAIL line, see $(VIEWS_SELFTEST)/$(1).log"; exit 1; }; \
	echo "views-check-selftest: $(1) fails as it must"
endef

views-check-selftest: views-compare-selftest
	rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)/empty $(VIEWS_SELFTEST)/truncated $(VIEWS_SELFTEST)/unknown
	@$(call VIEWS_EXPECT_FAIL,empty,$(VIEWS_SELFTEST)/empty)
	for level in harq_lane harq_top; do \
	  for case in truncated unknown; do \
	    mkdir -p $(VIEWS_SELFTEST)/$$case/$$level; \
	    for file in $(VIEWS_DIR)/$$level/*; do ln -s $$file $(VIEWS_SELFTEST)/$$case/$$level/; done; \
	  done; \
	done
	rm $(VIEWS_SELFTEST)/truncated/harq_lane/harq_lane.lef
	head -c $$(( $$(stat -c %s $(VIEWS_DIR)/harq_lane/harq_lane.lef) / 2 )) $(VIEWS_DIR)/harq_lane/harq_lane.lef \
	  > $(VIEWS_SELFTEST)/truncated/harq_lane/harq_lane.lef
	@$(call VIEWS_EXPECT_FAIL,truncated_lef,$(VIEWS_SELFTEST)/truncated)
	rm $(VIEWS_SELFTEST)/unknown/harq_top/harq_top.v
	sed '0,/^ *sg13g2_buf_2 /s//  sg13g2_no_such_cell /' $(VIEWS_DIR)/harq_top/harq_top.v \
	  > $(VIEWS_SELFTEST)/unknown/harq_top/harq_top.v
	grep -q sg13g2_no_such_cell $(VIEWS_SELFTEST)/unknown/harq_top/harq_top.v
	@$(call VIEWS_EXPECT_FAIL,unknown_cell,$(VIEWS_SELFTEST)/unknown)

# The comparison must fail on the block of tests/cases/views_compare, whose views are
# written as write_timing_model gives them, without the derate on their check arcs, and
# on a missing SPEF.
VIEWS_COMPARE_CASE := $(CURDIR)/tests/cases/views_compare
VIEWS_COMPARE_SELFTEST := $(VIEWS_CHECK)/compare_selftest
VIEWS_COMPARE_BLOCK = VIEWS_COMPARE_NETLIST_block=$(VIEWS_COMPARE_CASE)/block.v \
	VIEWS_COMPARE_SDC_block=tests/cases/views_compare/block.sdc \
	VIEWS_COMPARE_LIB_block=$(VIEWS_COMPARE_SELFTEST)/block_{corner}.lib

.PHONY: views-compare-selftest views-compare-block

views-compare-selftest:
	rm -rf $(VIEWS_COMPARE_SELFTEST) && mkdir -p $(VIEWS_COMPARE_SELFTEST)
	for corner in slow fast; do \
	  COMPARE_CORNER=$$corner MODEL_OUT=$(VIEWS_COMPARE_SELFTEST)/block_$$corner.lib FLOW_HOME=$(VIEWS_FLOW_HOME) \
	    timeout 600 sta -no_init -no_splash -threads 1 -exit $(VIEWS_COMPARE_CASE)/write_model.tcl \
	    > $(VIEWS_COMPARE_SELFTEST)/model_$$corner.log 2>&1 && test -s $(VIEWS_COMPARE_SELFTEST)/block_$$corner.lib \
	    || { echo "views-compare-selftest: no view of the case block, see $(VIEWS_COMPARE_SELFTEST)/model_$$corner.log"; exit 1; }; \
	done
	for case in no_derate:block.spef:beyond no_spef:missing.spef:missing; do \
	  IFS=: read -r name spef expected <<< "$$case"; log=$(VIEWS_COMPARE_SELFTEST)/$$name.log; \
	  if $(MAKE) --no-print-directory views-compare-block $(VIEWS_COMPARE_BLOCK) \
	      VIEWS_COMPARE_SPEF_block=$(VIEWS_COMPARE_CASE)/$$spef VIEWS_CHECK=$(VIEWS_COMPARE_SELFTEST)/$$name > $$log 2>&1; then \
	    echo "views-compare-selftest: $$name passed, a failure was expected"; exit 1; fi; \
	  grep -E '^FAIL' $$log | head -3; \
	  grep -q -E "^FAIL.*$$expected" $$log \
	    || { echo "views-compare-selftest: $$name stopped without its FAIL line, see $$log"; exit 1; }; \
	  echo "views-compare-selftest: $$name fails as it must"; \
	done
