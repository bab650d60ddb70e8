# Project checks outside the sign-off command: four-state reset, combine latency
# and the SDC limits, with the bad inputs that each must reject

OWN_CHECKS_DIR ?= build/own_checks
SELFTEST_DIR = $(OWN_CHECKS_DIR)/selftest

.PHONY: own-checks reset-xcheck combine-latency sdc-check own-checks-selftest

own-checks: reset-xcheck combine-latency sdc-check

reset-xcheck:
	OWN_CHECKS_DIR=$(OWN_CHECKS_DIR) scripts/reset_xcheck.sh

combine-latency:
	OWN_CHECKS_DIR=$(OWN_CHECKS_DIR) scripts/combine_latency.sh
	OWN_CHECKS_DIR=$(OWN_CHECKS_DIR)/filler scripts/combine_latency.sh --cases tests/cases/combine_latency_filler.txt
	OWN_CHECKS_DIR=$(OWN_CHECKS_DIR)/second_pass scripts/combine_latency.sh --cases tests/cases/combine_latency_second_pass.txt

# needs the synthesized netlists of both levels and the lane's Liberty view
sdc-check:
	OWN_CHECKS_DIR=$(OWN_CHECKS_DIR) tclsh scripts/check_sdc.tcl

# $(call expect_failure,NAME,COMMAND,PATTERN): COMMAND must exit non-zero and
# print a line that matches PATTERN.
expect_failure = output=$$(OWN_CHECKS_DIR=$(SELFTEST_DIR)/$(1) $(2) 2>&1); status=$$?; \
	printf "%s\n" "$$output" | grep -E '$(3)' | head -3; \
	if [ $$status -eq 0 ]; then echo "own-checks-selftest: $(1) passed, a failure was expected"; exit 1; fi; \
	if ! printf "%s\n" "$$output" | grep -q -E '$(3)'; then echo "own-checks-selftest: $(1) failed for another reason"; \
		printf "%s\n" "$$output" | tail -5; exit 1; fi; \
	echo "own-checks-selftest: $(1) failed as expected"

SELFTEST_CASES = reset-lane reset-top reset-no-tool latency-late latency-no-write latency-taken latency-split latency-no-tool \
	sdc-derate sdc-clock sdc-missing sdc-no-tool scan-top

own-checks-selftest: $(addprefix own-checks-selftest-,$(SELFTEST_CASES))
	@echo "own-checks-selftest: $(words $(SELFTEST_CASES)) passed, 0 failed"

own-checks-selftest-reset-lane:
	@$(call expect_failure,reset-lane,scripts/reset_xcheck.sh --replace tests/cases/reset_xcheck_lane_unreset.v,unknown at clk edge .*st_idle)

own-checks-selftest-reset-top:
	@$(call expect_failure,reset-top,scripts/reset_xcheck.sh --replace tests/cases/reset_xcheck_top_unreset.v,unknown at p?clk edge.*pslverr)

own-checks-selftest-reset-no-tool:
	@$(call expect_failure,reset-no-tool,env PATH=/nonexistent scripts/reset_xcheck.sh,FAIL. no iverilog)

own-checks-selftest-latency-late:
	@$(call expect_failure,latency-late,scripts/combine_latency.sh --cases tests/cases/combine_latency_settled.txt \
		--replace tests/cases/combine_latency_late_write.v,^combine_latency: 1[3-9] cycles \(limit 12\), 1 of 1 packet over FAIL$$)

own-checks-selftest-latency-no-write:
	@$(call expect_failure,latency-no-write,scripts/combine_latency.sh --cases tests/cases/combine_latency_settled.txt \
		--replace tests/cases/combine_latency_no_write.v,no write seen)

# an APB block without the rule on F, made from the RTL
own-checks-selftest-latency-taken:
	@mkdir -p $(SELFTEST_DIR)
	@sed 's/ && filler_ok//' rtl/apb_regs.v > $(SELFTEST_DIR)/apb_regs_any_filler.v
	@$(call expect_failure,latency-taken,scripts/combine_latency.sh --cases tests/cases/combine_latency_refused.txt \
		--replace $(SELFTEST_DIR)/apb_regs_any_filler.v,LAUNCH took a descriptor outside the valid range)

# an address generator that ends a sub-beat at the end of the first pass, made from the RTL
LATENCY_PASS_END = $(SELFTEST_DIR)/cb_addr_gen_pass_end.v

own-checks-selftest-latency-split:
	@mkdir -p $(SELFTEST_DIR)
	@sed -e 's/^\(    wire        use_b = a_done && b_valid && !b_gap\[3\]\);$$/\1 \&\& b_first_pass == a_first_pass;/' \
	  -e 's/^\(    wire        joins = build_valid && !build_end\[3\]\)$$/\1 \&\& ((build_over_end == build_end) == a_first_pass)/' \
	  rtl/cb_addr_gen.v > $(LATENCY_PASS_END)
	@grep -q 'b_first_pass == a_first_pass;' $(LATENCY_PASS_END) && grep -q '(build_over_end == build_end) == a_first_pass' $(LATENCY_PASS_END) \
	  || { echo "own-checks-selftest: latency-split could not make its address generator"; exit 1; }
	@$(call expect_failure,latency-split,scripts/combine_latency.sh --cases tests/cases/combine_latency_split.txt \
		--replace $(LATENCY_PASS_END),^combine_latency: 1[3-9] cycles \(limit 12\), 2 of 2 packets over FAIL$$)

own-checks-selftest-latency-no-tool:
	@$(call expect_failure,latency-no-tool,env PATH=/nonexistent scripts/combine_latency.sh,FAIL. no iverilog)

own-checks-selftest-sdc-derate:
	@$(call expect_failure,sdc-derate,tclsh scripts/check_sdc.tcl harq_lane:tests/cases/check_sdc_no_aging.sdc,cell_delay late .*derate 1.05. not 1.09)

own-checks-selftest-sdc-clock:
	@$(call expect_failure,sdc-clock,tclsh scripts/check_sdc.tcl harq_top:tests/cases/check_sdc_loose_clock.sdc,pclk transition limit 0.8.*clk hold uncertainty)

own-checks-selftest-sdc-missing:
	@$(call expect_failure,sdc-missing,tclsh scripts/check_sdc.tcl harq_lane:tests/cases/no_such_file.sdc,FAIL. missing tests/cases/no_such_file.sdc)

own-checks-selftest-sdc-no-tool:
	@$(call expect_failure,sdc-no-tool,env PATH=/nonexistent /usr/bin/tclsh scripts/check_sdc.tcl,FAIL. no sta)

own-checks-selftest-scan-top:
	@scripts/scan_top.sh --selftest --out $(SELFTEST_DIR)/scan_top
