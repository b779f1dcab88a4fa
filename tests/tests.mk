# Top-level bench tests

include tools/sim.mk

TEST_DIR := build/tests
SORT_DEPTHS := 12 16 24
RESET_RUNS := reset_traffic reset_core reset_table reset_reg
RANDOM_STARTS := 1 2 3

# same words in the same cycles at every sorter depth
test-sorter:
	mkdir -p $(TEST_DIR)/sorter
	for depth in $(SORT_DEPTHS); do \
	    $(call SIM_SORT_DEPTH,$$depth) +test=workload +words $(SIM_PERIOD) \
	        > $(TEST_DIR)/sorter/depth_$$depth.log 2>&1; \
	done
	tests/compare_words.sh $(foreach depth,$(SORT_DEPTHS),$(TEST_DIR)/sorter/depth_$(depth).log)

# the reset runs from random start states
test-random-start:
	mkdir -p $(TEST_DIR)/random_start
	status=0; \
	for start in $(RANDOM_STARTS); do \
	    for run in $(RESET_RUNS); do \
	        log=$(TEST_DIR)/random_start/$${run}_$$start.log; \
	        $(call SIM_RANDOM_START,$$start) +test=$$run $(SIM_PERIOD) > $$log 2>&1; \
	        if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS $$log"; \
	        else echo "FAIL $$log"; status=1; fi; \
	    done; \
	done; \
	exit $$status

# directed register port tests
INTERFACE_BENCH := tests/interface/interface_tb.sv
INTERFACE_RUNS := reset_ack cut_count window_cycle

# reset_ack again at two more phases of reg_clk against clk (NAME@DELAY_NS)
INTERFACE_PHASES := reset_ack@21.0 reset_ack@47.1

test-interface:
	mkdir -p $(TEST_DIR)/interface
	status=0; \
	for run in $(INTERFACE_RUNS) $(INTERFACE_PHASES); do \
	    test=$${run%@*}; \
	    case $$run in *@*) phase=+reg_clk_delay_ns=$${run#*@};; *) phase=;; esac; \
	    log=$(TEST_DIR)/interface/$$run.log; \
	    if $(call SIM_TEST,interface_tb,$(SIM_RTL) $(INTERFACE_BENCH)) +test=$$test $$phase > $$log 2>&1 \
	        && grep -qx "INTERFACE PASS $$test" $$log; then echo "PASS $$log"; \
	    else echo "FAIL $$log"; status=1; fi; \
	done; \
	exit $$status

# The same runs must fail when they expect what the earlier documents stated, and
# cut_count must fail on a copy of the register core in which a cut wins over a
# CUT_COUNT write. Each failure is matched by its reason.
INTERFACE_BAD := $(TEST_DIR)/interface_bad
INTERFACE_REASON_reset_ack := reg_ack during the core reset
INTERFACE_REASON_cut_count := CUT_COUNT write .* expected
INTERFACE_REASON_window_cycle := applies from the link word of cycle

test-interface-bad:
	mkdir -p $(INTERFACE_BAD)
	sed 's/(state == EXECUTE && access_write && is_cut_count)/(state == EXECUTE \&\& access_write \&\& is_cut_count \&\& !cut)/' \
	    rtl/top/mtp_reg_core.sv > $(INTERFACE_BAD)/mtp_reg_core.sv
	[ "$$(diff rtl/top/mtp_reg_core.sv $(INTERFACE_BAD)/mtp_reg_core.sv | grep -c '^>')" = 1 ]
	status=0; \
	for run in $(INTERFACE_RUNS); do \
	    log=$(INTERFACE_BAD)/$$run.log; \
	    $(call SIM_TEST,interface_tb,$(SIM_RTL) $(INTERFACE_BENCH)) +test=$$run +bad_expectation > $$log 2>&1; \
	    result=$$?; \
	    case $$run in \
	        reset_ack) reason='$(INTERFACE_REASON_reset_ack)';; \
	        cut_count) reason='$(INTERFACE_REASON_cut_count)';; \
	        window_cycle) reason='$(INTERFACE_REASON_window_cycle)';; \
	    esac; \
	    if [ $$result -ne 0 ] && grep -q "INTERFACE FAIL $$run" $$log && grep -Eq "FAULT $$run: .*$$reason" $$log; then \
	        echo "FAILED AS EXPECTED $$log"; \
	    else echo "NOT FAILED AS EXPECTED $$log"; status=1; fi; \
	done; \
	log=$(INTERFACE_BAD)/cut_count_mutant.log; \
	$(call SIM_TEST,interface_tb,$(filter-out rtl/top/mtp_reg_core.sv,$(SIM_RTL)) $(INTERFACE_BAD)/mtp_reg_core.sv \
	    $(INTERFACE_BENCH)) +test=cut_count > $$log 2>&1; \
	result=$$?; \
	if [ $$result -ne 0 ] && grep -Eq "FAULT cut_count: CUT_COUNT write .* expected" $$log; then \
	    echo "FAILED AS EXPECTED $$log"; \
	else echo "NOT FAILED AS EXPECTED $$log"; status=1; fi; \
	exit $$status

.PHONY: test-sorter test-random-start test-interface test-interface-bad
