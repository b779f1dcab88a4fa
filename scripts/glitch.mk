# Glitch noise of each level's nets on the unfilled extraction, with an allowance for floating fill

GLITCH_SCRIPT := scripts/glitch.py
GLITCH_VDD ?= 1.32
GLITCH_BOUNDARY_DRIVER ?= sg13g2_buf_4
GLITCH_IMMUNITY ?= flow/si/immunity.csv
GLITCH_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# The slow extraction is the typical one with every capacitance at 1.12 times, which no corner
# exceeds. The allowance for floating fill compares it with the extraction with grounded fill at the
# same scale.
GLITCH_SECTOR_SPEF ?= $(SIGNOFF_DIR)/$(SECTOR_RUN)/parasitics/$(SLOW_CORNER).spef
GLITCH_TOP_SPEF ?= $(SIGNOFF_DIR)/$(TOP_RUN)/parasitics/$(SLOW_CORNER).spef
GLITCH_SECTOR_FILL_SPEF ?= $(BUILD)/mtp_sector_fill/rc/final_slow.spef
GLITCH_TOP_FILL_SPEF ?= $(BUILD)/halfbeak_mtp_fill/rc/final_slow.spef
# Transitions at the fast corner from the last pass of the crosstalk bound, whose early side has no
# coupling and so the fastest edges; the top's come from the flat run
GLITCH_SECTOR_TRANSITIONS ?= $(foreach mode,$(XTALK_MODES),$(XTALK)/mtp_sector/fast/$(XTALK_LAST)_$(mode).tr)
GLITCH_TOP_TRANSITIONS ?= $(foreach mode,$(XTALK_MODES),$(XTALK)/flat/fast/$(XTALK_LAST)_$(mode).tr)
GLITCH_CHECKS = $(CHECKS)/glitch

# $(call glitch,LEVEL,SPEF,FILL_SPEF,TRANSITIONS,EXTRA_OPTIONS)
glitch = mkdir -p $(GLITCH_CHECKS)/$(1) && rm -f $(GLITCH_CHECKS)/$(1)/glitch.rpt $(GLITCH_CHECKS)/$(1)/misses.txt && OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) \
	python3 $(GLITCH_SCRIPT) --level $(1) --spef $(2) --fill-spef $(3) --liberty $(GLITCH_LIBS) \
	--transitions $(4) --immunity $(GLITCH_IMMUNITY) --vdd $(GLITCH_VDD) --boundary-driver $(GLITCH_BOUNDARY_DRIVER) \
	--report $(GLITCH_CHECKS)/$(1)/glitch.rpt $(5)

GLITCH_SECTOR_BOUNDARY = $(GLITCH_CHECKS)/mtp_sector/boundary.txt
glitch_sector = $(call glitch,mtp_sector,$(GLITCH_SECTOR_SPEF),$(GLITCH_SECTOR_FILL_SPEF),$(GLITCH_SECTOR_TRANSITIONS),\
	--boundary $(GLITCH_SECTOR_BOUNDARY))

.PHONY: check-glitch-sector check-glitch-top check-glitch-bad
check-glitch-sector: $(GLITCH_SECTOR_TRANSITIONS)
	$(glitch_sector) > /dev/null; status=$$?; grep -v "^  " $(GLITCH_CHECKS)/mtp_sector/glitch.rpt || status=1; exit $$status

# The top's nets alone. A net into a sector adds the glitch that the sector's own run found behind
# each input, and a net out of a sector starts from the sector's driver and inner wire, so the
# sector's run goes first for its boundary, whatever its own result.
check-glitch-top: $(GLITCH_SECTOR_TRANSITIONS) $(GLITCH_TOP_TRANSITIONS)
	$(glitch_sector) > /dev/null || true
	$(call glitch,halfbeak_mtp,$(GLITCH_TOP_SPEF),$(GLITCH_TOP_FILL_SPEF),$(GLITCH_TOP_TRANSITIONS),\
		--block mtp_sector=$(GLITCH_SECTOR_BOUNDARY)) > /dev/null; status=$$?; \
		grep -v "^  " $(GLITCH_CHECKS)/halfbeak_mtp/glitch.rpt || status=1; exit $$status

# The sector's check on bad inputs, each of which it must fail for the reason named
GLITCH_BAD = $(GLITCH_CHECKS)/bad
GLITCH_MAKE = $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l scripts/glitch.mk Makefile),,-f scripts/glitch.mk)

check-glitch-bad:
	rm -rf $(GLITCH_BAD)
	mkdir -p $(GLITCH_BAD)
	$(GLITCH_MAKE) check-glitch-sector GLITCH_CHECKS=$(GLITCH_BAD)/clean > $(GLITCH_BAD)/clean.log 2>&1 || true
	test -s $(GLITCH_BAD)/clean/mtp_sector/misses.txt

	# the largest coupling of a net that meets its limits, 100 times in both nets' lists
	awk 'FILENAME == ARGV[1] { missed[$$2] = 1; next } \
	    FNR == 1 { pass++ } \
	    $$1 == "*NAME_MAP" { names = 1 } names && $$1 ~ /^\*[0-9]+$$/ && NF == 2 { name[$$1] = $$2 } \
	    $$1 == "*D_NET" { names = 0; net = $$2; drivers = 0; tie = 0; loads = 0; best = 0; section = "" } \
	    $$1 == "*CONN" || $$1 == "*CAP" || $$1 == "*RES" { section = $$1 } \
	    pass == 1 && section == "*CONN" && $$1 == "*I" && $$3 == "O" { drivers++; if ($$5 ~ /tie/) tie = 1 } \
	    pass == 1 && section == "*CONN" && $$1 == "*I" && $$3 == "I" && $$5 ~ /^sg13g2_(nand|nor|inv|buf)/ { loads++ } \
	    pass == 1 && section == "*CAP" && NF == 4 && $$3 ~ /^\*[0-9]+:[0-9]+$$/ && index($$2, net ":") == 1 && $$4 > best { \
	        best = $$4; pair = $$2 " " $$3 } \
	    pass == 1 && $$1 == "*END" { victim = name[net]; gsub(/\\/, "", victim); \
	        if (drivers == 1 && !tie && loads > 0 && best > most && !(victim in missed) && victim !~ /^clk/) { \
	            most = best; chosen = pair; chosen_net = victim } } \
	    pass == 2 && section == "*CAP" && NF == 4 && ($$2 " " $$3 == chosen || $$3 " " $$2 == chosen) { $$4 *= 100; edited++ } \
	    pass == 2 { print } \
	    END { split(chosen, pair_nodes, " "); split(pair_nodes[2], other, ":"); aggressor = name[other[1]]; \
	        gsub(/\\/, "", aggressor); print chosen_net, aggressor, edited > "$(GLITCH_BAD)/coupling.txt" }' \
	    $(GLITCH_BAD)/clean/mtp_sector/misses.txt $(GLITCH_SECTOR_SPEF) $(GLITCH_SECTOR_SPEF) > $(GLITCH_BAD)/coupling.spef
	test "$$(awk '{ print $$3 }' $(GLITCH_BAD)/coupling.txt)" = 2
	! $(GLITCH_MAKE) check-glitch-sector GLITCH_CHECKS=$(GLITCH_BAD)/coupling GLITCH_SECTOR_SPEF=$(GLITCH_BAD)/coupling.spef \
		> $(GLITCH_BAD)/coupling.log 2>&1
	read victim aggressor edited < $(GLITCH_BAD)/coupling.txt; \
	    awk -v victim="$$victim" -v aggressor="$$aggressor" '$$2 == victim && $$7 == aggressor { found = 1 } \
	    END { exit !found }' $(GLITCH_BAD)/coupling/mtp_sector/misses.txt

	# an immunity table without the flip-flops' reset pin
	grep -v "^sg13g2_sdfrbpq_1,RESET_B," $(GLITCH_IMMUNITY) > $(GLITCH_BAD)/immunity.csv
	! $(GLITCH_MAKE) check-glitch-sector GLITCH_CHECKS=$(GLITCH_BAD)/immunity GLITCH_IMMUNITY=$(GLITCH_BAD)/immunity.csv \
		> $(GLITCH_BAD)/immunity.log 2>&1
	grep -q "^ERROR receiver kinds missing from the immunity table: 1$$" $(GLITCH_BAD)/immunity/mtp_sector/glitch.rpt
	grep -q "^  sg13g2_sdfrbpq_1/RESET_B$$" $(GLITCH_BAD)/immunity/mtp_sector/glitch.rpt

	# a transition file without the sector's clock port, and a resistor whose value does not parse
	grep -h -v "^clk " $(GLITCH_SECTOR_TRANSITIONS) > $(GLITCH_BAD)/transitions.txt
	awk '$$1 == "*RES" { resistors = 1 } resistors && NF == 4 && !done { $$4 = $$4 "x"; done = 1 } { print }' \
	    $(GLITCH_SECTOR_SPEF) > $(GLITCH_BAD)/resistor.spef
	! $(GLITCH_MAKE) check-glitch-sector GLITCH_CHECKS=$(GLITCH_BAD)/inputs GLITCH_SECTOR_TRANSITIONS=$(GLITCH_BAD)/transitions.txt \
		GLITCH_SECTOR_SPEF=$(GLITCH_BAD)/resistor.spef > $(GLITCH_BAD)/inputs.log 2>&1
	grep -q "^ERROR nets missing from the transition file: 1$$" $(GLITCH_BAD)/inputs/mtp_sector/glitch.rpt
	grep -q "^  clk$$" $(GLITCH_BAD)/inputs/mtp_sector/glitch.rpt
	grep -q "^ERROR unparsed parasitics: 1$$" $(GLITCH_BAD)/inputs/mtp_sector/glitch.rpt
	test ! -e $(GLITCH_BAD)/inputs/mtp_sector/boundary.txt
	@echo "the glitch check failed on every bad input"
