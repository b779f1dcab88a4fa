# The kit's DRC decks on the top's final GDS read flat, the sectors inside it with their fill
#
# Sign-off checks the top with each sector as a black box that passed in its own run, and keeps of it
# only its drawn metal, so the sector's fill never meets the top's shapes there. This check stands in
# for that part (signoff/pending, drc-block-fill): the kit's main and extra decks, as the kit ships
# them, on the whole layout, where the fill rules measure fill of each level against metal of the
# other, and fill that touches a drawn shape of its layer, which a spacing rule does not flag. Fill
# that touches no drawn shape joins no two nets.

DRC_FLAT_DIR := $(BUILD)/checks/drc_flat
DRC_FLAT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DRC_FLAT_MAIN_DECK ?= $(DRC_FLAT_KIT)/ihp-sg13g2.drc
DRC_FLAT_EXTRA_DECK ?= $(DRC_FLAT_KIT)/rule_decks/sg13g2_maximal.drc
DRC_FLAT_TOP_GDS ?= $(BUILD)/halfbeak_mtp_fill/final/final.gds
DRC_FLAT_THREADS ?= 4
DRC_FLAT_TIMEOUT ?= 10800
DRC_FLAT_SWITCHES := --switch run_mode=deep
drc_flat = $(PYTHON_EXE) scripts/drc_flat.py

# The two decks run side by side, each with its own threads; the verdict, 0 or 1, goes to FOLDER/verdict
# $(call drc_flat_run,GDS,TOP,FOLDER)
define drc_flat_run
mkdir -p $(3)
rm -f $(3)/verdict; status=0; \
$(drc_flat) run main $(DRC_FLAT_MAIN_DECK) $(1) $(2) --report $(3)/main.lyrdb --log $(3)/main.log \
	--threads $(DRC_FLAT_THREADS) --timeout $(DRC_FLAT_TIMEOUT) $(DRC_FLAT_SWITCHES) > $(3)/main.txt 2>&1 & main=$$!; \
$(drc_flat) run extra $(DRC_FLAT_EXTRA_DECK) $(1) $(2) --report $(3)/extra.lyrdb --log $(3)/extra.log \
	--threads $(DRC_FLAT_THREADS) --timeout $(DRC_FLAT_TIMEOUT) $(DRC_FLAT_SWITCHES) > $(3)/extra.txt 2>&1 & extra=$$!; \
$(drc_flat) overlap $(1) $(2) --out $(3)/overlap.markers > $(3)/overlap.txt 2>&1 || status=1; \
wait $$main || status=1; \
wait $$extra || status=1; \
echo $$status > $(3)/verdict
endef

# The decks take about 95 minutes on the top, so they run again only when the GDS, the script or the
# kit's decks change: the stamp holds their sums, and the last verdict stands while they hold
DRC_FLAT_TOP_DIR := $(DRC_FLAT_DIR)/halfbeak_mtp
DRC_FLAT_INPUTS = $(DRC_FLAT_TOP_GDS) scripts/drc_flat.py $(sort $(shell find $(DRC_FLAT_KIT) -type f -name '*.drc' -o -type f -name '*.json'))
$(DRC_FLAT_TOP_DIR)/inputs.md5: FORCE
	@$(call stamp,$@,$(DRC_FLAT_INPUTS))

$(DRC_FLAT_TOP_DIR)/verdict: $(DRC_FLAT_TOP_DIR)/inputs.md5
	$(call drc_flat_run,$(DRC_FLAT_TOP_GDS),halfbeak_mtp,$(DRC_FLAT_TOP_DIR))

check-drc-flat-top: $(DRC_FLAT_TOP_DIR)/verdict
	@cat $(DRC_FLAT_TOP_DIR)/main.txt $(DRC_FLAT_TOP_DIR)/extra.txt $(DRC_FLAT_TOP_DIR)/overlap.txt
	@test "$$(cat $<)" = 0

# Bad inputs, each of which must fail: a block with TopMetal1 fill placed twice under a parent whose
# own TopMetal1 runs 1.0 um from the fill of one copy and over the fill of the other; a report that
# does not exist, one cut short, and one of another top cell; a top cell that the GDS lacks; a time-out
DRC_FLAT_BAD := $(DRC_FLAT_DIR)/bad
check-drc-flat-bad:
	rm -rf $(DRC_FLAT_BAD)
	mkdir -p $(DRC_FLAT_BAD)
	$(drc_flat) bad-layout $(DRC_FLAT_BAD)/flat_bad.gds
	! $(drc_flat) run main $(DRC_FLAT_MAIN_DECK) $(DRC_FLAT_BAD)/flat_bad.gds flat_bad --report $(DRC_FLAT_BAD)/main.lyrdb \
		--log $(DRC_FLAT_BAD)/main.log --threads 1 $(DRC_FLAT_SWITCHES) > $(DRC_FLAT_BAD)/main.txt
	cat $(DRC_FLAT_BAD)/main.txt
	grep -q "^TM1Fil.c in flat_bad at (7.172, 48.000) - (20.828, 49.000)$$" $(DRC_FLAT_BAD)/main.markers
	test $$(wc -l < $(DRC_FLAT_BAD)/main.markers) -eq 1
	! $(drc_flat) overlap $(DRC_FLAT_BAD)/flat_bad.gds flat_bad --out $(DRC_FLAT_BAD)/overlap.markers > $(DRC_FLAT_BAD)/overlap.txt
	cat $(DRC_FLAT_BAD)/overlap.txt
	grep -q "^TopMetal1 fill touching drawn TopMetal1 in flat_bad at (110.000, 40.000) - (118.000, 48.000)$$" \
		$(DRC_FLAT_BAD)/overlap.markers
	test $$(wc -l < $(DRC_FLAT_BAD)/overlap.markers) -eq 1

	! $(drc_flat) check main $(DRC_FLAT_BAD)/missing.lyrdb flat_bad 2> $(DRC_FLAT_BAD)/missing.log
	grep -q "missing.lyrdb does not exist" $(DRC_FLAT_BAD)/missing.log
	head -c 2000 $(DRC_FLAT_BAD)/main.lyrdb > $(DRC_FLAT_BAD)/cut.lyrdb
	! $(drc_flat) check main $(DRC_FLAT_BAD)/cut.lyrdb flat_bad 2> $(DRC_FLAT_BAD)/cut.log
	grep -q "cut.lyrdb does not parse" $(DRC_FLAT_BAD)/cut.log
	! $(drc_flat) check main $(DRC_FLAT_BAD)/main.lyrdb another_top 2> $(DRC_FLAT_BAD)/other_top.log
	grep -q "is of top cell flat_bad, not another_top" $(DRC_FLAT_BAD)/other_top.log
	! $(drc_flat) check extra $(DRC_FLAT_BAD)/main.lyrdb flat_bad 2> $(DRC_FLAT_BAD)/other_deck.log
	grep -q "has no category for TM1Fil.b, LU.a, M1.c" $(DRC_FLAT_BAD)/other_deck.log
	! $(drc_flat) run main $(DRC_FLAT_MAIN_DECK) $(DRC_FLAT_BAD)/flat_bad.gds no_such_cell --report $(DRC_FLAT_BAD)/no_cell.lyrdb \
		--log $(DRC_FLAT_BAD)/no_cell.log --threads 1 $(DRC_FLAT_SWITCHES) 2> $(DRC_FLAT_BAD)/no_cell.txt
	grep -q "KLayout exited with" $(DRC_FLAT_BAD)/no_cell.txt
	! $(drc_flat) overlap $(DRC_FLAT_BAD)/flat_bad.gds no_such_cell --out $(DRC_FLAT_BAD)/no_cell.markers 2> $(DRC_FLAT_BAD)/no_cell_overlap.txt
	grep -q "holds no cell no_such_cell" $(DRC_FLAT_BAD)/no_cell_overlap.txt
	! $(drc_flat) run main $(DRC_FLAT_MAIN_DECK) $(DRC_FLAT_BAD)/flat_bad.gds flat_bad --report $(DRC_FLAT_BAD)/timeout.lyrdb \
		--log $(DRC_FLAT_BAD)/timeout.log --threads 1 --timeout 1 $(DRC_FLAT_SWITCHES) 2> $(DRC_FLAT_BAD)/timeout.txt
	grep -q "KLayout stopped after the time-out of 1 s" $(DRC_FLAT_BAD)/timeout.txt
	@echo "the flat DRC check failed on every bad input"

.PHONY: check-drc-flat-top check-drc-flat-bad

# Run with the other own checks of make signoff; this file is read after scripts/checks.mk
CHECK_TARGETS += check-drc-flat-top
