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

.PHONY: test-sorter test-random-start
