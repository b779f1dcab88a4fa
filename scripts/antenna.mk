# Antenna check of the final GDS with the kit's KLayout deck in its strict form

ANTENNA_DIR := $(BUILD)/checks/antenna
ANTENNA_KIT_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_SECTOR_GDS ?= $(BUILD)/mtp_sector_fill/final/final.gds
ANTENNA_TOP_GDS ?= $(BUILD)/halfbeak_mtp_fill/final/final.gds
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
antenna_script = $(ANTENNA_PYTHON) scripts/antenna_strict.py

# The deck is written from the installed kit on every run, each level into its own file, because
# both levels may run at once.
# $(call antenna_strict,GDS,TOP)
define antenna_strict
mkdir -p $(ANTENNA_DIR)
$(antenna_script) deck $(ANTENNA_KIT_DECK) $(ANTENNA_DIR)/$(2)_strict.drc > $(ANTENNA_DIR)/$(2)_deck.log \
	|| { cat $(ANTENNA_DIR)/$(2)_deck.log; exit 1; }
$(antenna_script) run $(ANTENNA_DIR)/$(2)_strict.drc $(1) $(2) --report $(ANTENNA_DIR)/$(2).lyrdb \
	--log $(ANTENNA_DIR)/$(2).log --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)
endef

check-antenna-strict-sector:
	$(call antenna_strict,$(ANTENNA_SECTOR_GDS),mtp_sector)

check-antenna-strict-top:
	$(call antenna_strict,$(ANTENNA_TOP_GDS),halfbeak_mtp)

# The kit's deck as it stands, for comparison only
check-antenna-kit-sector:
	mkdir -p $(ANTENNA_DIR)
	$(antenna_script) run $(ANTENNA_KIT_DECK) $(ANTENNA_SECTOR_GDS) mtp_sector --label kit \
		--report $(ANTENNA_DIR)/mtp_sector_kit.lyrdb --log $(ANTENNA_DIR)/mtp_sector_kit.log \
		--threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

# Bad inputs, each of which must fail
# The drawn layout holds two gates on a long Metal2 wire, one with no diode and one whose driver
# joins the net on Metal3 only, which the kit's deck counts as protected. Both must be marked on
# every metal from Metal2 up.
ANTENNA_BAD := $(ANTENNA_DIR)/bad
check-antenna-strict-bad:
	rm -rf $(ANTENNA_BAD)
	mkdir -p $(ANTENNA_BAD)
	$(antenna_script) bad-layout $(ANTENNA_BAD)/antenna_bad.gds
	$(antenna_script) deck $(ANTENNA_KIT_DECK) $(ANTENNA_BAD)/strict.drc > $(ANTENNA_BAD)/deck.log

	! $(antenna_script) run $(ANTENNA_BAD)/strict.drc $(ANTENNA_BAD)/antenna_bad.gds antenna_bad \
		--report $(ANTENNA_BAD)/antenna_bad.lyrdb --log $(ANTENNA_BAD)/antenna_bad.log --threads $(ANTENNA_THREADS) \
		> $(ANTENNA_BAD)/antenna_bad.txt
	cat $(ANTENNA_BAD)/antenna_bad.txt
	for rule in Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2; do \
	    for cell in gate_no_diode gate_driver_on_metal3; do \
	        grep -q "^Ant.b_$$rule cell $$cell " $(ANTENNA_BAD)/antenna_bad.markers || { echo "$$cell not marked on $$rule"; exit 1; }; \
	    done; \
	done
	test $$(wc -l < $(ANTENNA_BAD)/antenna_bad.markers) -eq 12

	# a kit deck on which one edit finds nothing to change
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(ANTENNA_KIT_DECK) > $(ANTENNA_BAD)/kit_changed.drc
	! $(antenna_script) deck $(ANTENNA_BAD)/kit_changed.drc $(ANTENNA_BAD)/not_written.drc 2> $(ANTENNA_BAD)/deck_changed.log
	grep -q "edit 'diode flag of the whole net' changed nothing" $(ANTENNA_BAD)/deck_changed.log
	test ! -e $(ANTENNA_BAD)/not_written.drc

	# a report that does not exist, one cut short, and a top cell that the GDS does not hold
	! $(antenna_script) check $(ANTENNA_BAD)/missing.lyrdb antenna_bad 2> $(ANTENNA_BAD)/missing.log
	grep -q "missing.lyrdb does not exist" $(ANTENNA_BAD)/missing.log
	head -c 2000 $(ANTENNA_BAD)/antenna_bad.lyrdb > $(ANTENNA_BAD)/cut.lyrdb
	! $(antenna_script) check $(ANTENNA_BAD)/cut.lyrdb antenna_bad 2> $(ANTENNA_BAD)/cut.log
	grep -q "cut.lyrdb does not parse" $(ANTENNA_BAD)/cut.log
	! $(antenna_script) run $(ANTENNA_BAD)/strict.drc $(ANTENNA_BAD)/antenna_bad.gds no_such_cell \
		--report $(ANTENNA_BAD)/no_cell.lyrdb --log $(ANTENNA_BAD)/no_cell.log 2> $(ANTENNA_BAD)/no_cell.txt
	grep -q "KLayout exited with" $(ANTENNA_BAD)/no_cell.txt

	# a report that KLayout cannot write, after which it still exits 0
	! $(antenna_script) run $(ANTENNA_BAD)/strict.drc $(ANTENNA_BAD)/antenna_bad.gds antenna_bad \
		--report $(ANTENNA_BAD)/no_folder/unwritten.lyrdb --log $(ANTENNA_BAD)/unwritten.log 2> $(ANTENNA_BAD)/unwritten.txt
	grep -q "ERROR: RuntimeError: Unable to open file" $(ANTENNA_BAD)/unwritten.txt

	# a time-out shorter than the run
	! $(antenna_script) run $(ANTENNA_BAD)/strict.drc $(ANTENNA_BAD)/antenna_bad.gds antenna_bad --timeout 1 \
		--report $(ANTENNA_BAD)/timeout.lyrdb --log $(ANTENNA_BAD)/timeout.log 2> $(ANTENNA_BAD)/timeout.txt
	grep -q "KLayout stopped after the time-out of 1 s" $(ANTENNA_BAD)/timeout.txt
	@echo "the strict antenna check failed on every bad input"

.PHONY: check-antenna-strict-sector check-antenna-strict-top check-antenna-kit-sector check-antenna-strict-bad

# Run with the other own checks of make signoff; this file is read after scripts/checks.mk
CHECK_TARGETS += check-antenna-strict-sector check-antenna-strict-top
