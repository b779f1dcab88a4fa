# Receivers' noise immunity from DC transfers of the kit's cells in ngspice

IMMUNITY_DIR ?= $(BUILD)/checks/immunity
IMMUNITY_TABLE ?= flow/si/immunity.csv
IMMUNITY_NETLISTS ?= $(SIGNOFF_DIR)/$(SECTOR_RUN)/layout/final.v $(SIGNOFF_DIR)/$(TOP_RUN)/layout/final.v
IMMUNITY_JOBS ?= $(THREADS)
immunity_script = python3 scripts/immunity.py

# $(call immunity_run,TABLE,DECK_DIR,LOG[,OPTIONS])
immunity_run = $(immunity_script) run $(IMMUNITY_NETLISTS) --table $(1) --work $(2) --jobs $(IMMUNITY_JOBS) $(4) > $(3) 2>&1

# Every deck is written and run again, and the table must match the committed one to 1 mV
check-immunity:
	rm -rf $(IMMUNITY_DIR)/decks $(IMMUNITY_DIR)/immunity.csv
	mkdir -p $(IMMUNITY_DIR)
	$(call immunity_run,$(IMMUNITY_DIR)/immunity.csv,$(IMMUNITY_DIR)/decks,$(IMMUNITY_DIR)/run.log) \
		|| { tail -20 $(IMMUNITY_DIR)/run.log; exit 1; }
	cat $(IMMUNITY_DIR)/run.log
	$(immunity_script) compare $(IMMUNITY_DIR)/immunity.csv $(IMMUNITY_TABLE)

# The committed table, written again from the kit
immunity-table:
	rm -rf $(IMMUNITY_DIR)/decks
	mkdir -p $(IMMUNITY_DIR)
	$(call immunity_run,$(IMMUNITY_TABLE),$(IMMUNITY_DIR)/decks,$(IMMUNITY_DIR)/table.log) \
		|| { tail -20 $(IMMUNITY_DIR)/table.log; exit 1; }
	cat $(IMMUNITY_DIR)/table.log

# Bad inputs, each of which must fail for the reason named
# They measure one kind, the inverter's input, against its rows of the committed table.
IMMUNITY_BAD := $(IMMUNITY_DIR)/bad
IMMUNITY_BAD_KIND := sg13g2_inv_1/A
immunity_bad_rows = { grep "^\#\|^cell," $(IMMUNITY_TABLE); grep "^sg13g2_inv_1,A," $(IMMUNITY_TABLE); }

check-immunity-bad:
	rm -rf $(IMMUNITY_BAD)
	mkdir -p $(IMMUNITY_BAD)

	# the kind as committed, which must compare clean for the failures below to count
	$(call immunity_run,$(IMMUNITY_BAD)/inverter.csv,$(IMMUNITY_BAD)/inverter,$(IMMUNITY_BAD)/inverter.log,--only $(IMMUNITY_BAD_KIND))
	$(immunity_bad_rows) > $(IMMUNITY_BAD)/committed.csv
	test $$(grep -c "^sg13g2_inv_1,A," $(IMMUNITY_BAD)/committed.csv) -eq 2
	$(immunity_script) compare $(IMMUNITY_BAD)/inverter.csv $(IMMUNITY_BAD)/committed.csv

	# a committed figure 2 mV higher than measured
	awk -F, 'BEGIN { OFS = "," } /^sg13g2_inv_1,A,slow,/ { $$4 = sprintf("%.4f", $$4 + 0.002) } 1' \
		$(IMMUNITY_BAD)/committed.csv > $(IMMUNITY_BAD)/figure_changed.csv
	! $(immunity_script) compare $(IMMUNITY_BAD)/inverter.csv $(IMMUNITY_BAD)/figure_changed.csv > $(IMMUNITY_BAD)/figure_changed.log 2>&1
	grep -q "^DIFFERS sg13g2_inv_1 A slow held_low_v" $(IMMUNITY_BAD)/figure_changed.log
	test $$(grep -c "^DIFFERS" $(IMMUNITY_BAD)/figure_changed.log) -eq 1

	# a kind that the committed table lacks, and a committed figure that does not parse
	grep -v "^sg13g2_inv_1,A,fast," $(IMMUNITY_BAD)/committed.csv > $(IMMUNITY_BAD)/row_missing.csv
	! $(immunity_script) compare $(IMMUNITY_BAD)/inverter.csv $(IMMUNITY_BAD)/row_missing.csv > $(IMMUNITY_BAD)/row_missing.log 2>&1
	grep -q "^MISSING sg13g2_inv_1 A fast: measured, not in" $(IMMUNITY_BAD)/row_missing.log
	sed 's/^\(sg13g2_inv_1,A,fast,[^,]*\),[^,]*,/\1,n\/a,/' $(IMMUNITY_BAD)/committed.csv > $(IMMUNITY_BAD)/unparsed.csv
	! $(immunity_script) compare $(IMMUNITY_BAD)/inverter.csv $(IMMUNITY_BAD)/unparsed.csv 2> $(IMMUNITY_BAD)/unparsed.log
	grep -q "unparsed.csv:3: 'n/a' is not a number" $(IMMUNITY_BAD)/unparsed.log

	# a deck whose simulation fails on a model section that the kit does not have, and one stopped by its time-out
	! $(call immunity_run,$(IMMUNITY_BAD)/no_section.csv,$(IMMUNITY_BAD)/no_section,$(IMMUNITY_BAD)/no_section.log,--only \
		$(IMMUNITY_BAD_KIND) --section slow=mos_missing)
	grep -q "^FAIL .*/slow/deck.sp: ngspice error" $(IMMUNITY_BAD)/no_section.log
	! grep "^FAIL .*/fast/deck.sp" $(IMMUNITY_BAD)/no_section.log
	test ! -e $(IMMUNITY_BAD)/no_section.csv
	! $(call immunity_run,$(IMMUNITY_BAD)/timeout.csv,$(IMMUNITY_BAD)/timeout,$(IMMUNITY_BAD)/timeout.log,--only \
		$(IMMUNITY_BAD_KIND) --timeout 0.01)
	grep -q "ngspice stopped after the time-out of 0.01 s" $(IMMUNITY_BAD)/timeout.log

	# a sweep that ngspice wrote with a line that does not parse, and a layout netlist that does not exist
	printf '#!/bin/sh\nngspice "$$@" || exit\nsed -i "5s/.*/0.008 1.07x/" rise.txt\n' > $(IMMUNITY_BAD)/garble.sh
	chmod +x $(IMMUNITY_BAD)/garble.sh
	! $(call immunity_run,$(IMMUNITY_BAD)/garbled.csv,$(IMMUNITY_BAD)/garbled,$(IMMUNITY_BAD)/garbled.log,--only \
		$(IMMUNITY_BAD_KIND) --simulator $(abspath $(IMMUNITY_BAD))/garble.sh)
	test $$(grep -c "^FAIL .*/rise.txt:5: '0.008 1.07x' does not parse" $(IMMUNITY_BAD)/garbled.log) -eq 2
	! $(immunity_script) run $(IMMUNITY_BAD)/missing.v --table $(IMMUNITY_BAD)/missing.csv --work $(IMMUNITY_BAD)/missing \
		2> $(IMMUNITY_BAD)/missing.log
	grep -q "missing.v does not exist" $(IMMUNITY_BAD)/missing.log
	@echo "the immunity check failed on every bad input"

.PHONY: check-immunity immunity-table check-immunity-bad
