# Release 1.3: timing, slew and power of both levels with their metal fill

# The fill stands in the GDS alone. Sign-off extracts the database, which has none, so these checks
# extract each level again with its fill tied to VSS and time, model and power it on that extraction.
FILL_SECTOR_DIR ?= $(BUILD)/mtp_sector_fill
FILL_TOP_DIR ?= $(BUILD)/halfbeak_mtp_fill
FILL_SECTOR_GDS ?= $(FILL_SECTOR_DIR)/final/final.gds
FILL_TOP_GDS ?= $(FILL_TOP_DIR)/final/final.gds
FILL_SECTOR_RC = $(FILL_SECTOR_DIR)/rc
FILL_TOP_RC = $(FILL_TOP_DIR)/rc
FILL_SECTOR_VIEWS = $(FILL_SECTOR_DIR)/views
FILL_CHECKS ?= $(BUILD)/checks/fill

# Release 1.2's databases, which the fill leaves as they are, and the sign-off runs of release 1.3,
# whose parasitics, activity, static drop and supply currents stand for the layout without fill,
# since sign-off extracts the database alone. The top's unfilled side reads release 1.2's sector views.
FILL_SECTOR_RUN ?= $(SECTOR_RUN)
FILL_TOP_RUN ?= $(TOP_RUN)
FILL_SECTOR_DEF = $(SECTOR_SPARES_FINAL)/final.def
FILL_TOP_DEF = $(TOP_SPARES_FINAL)/final.def
FILL_TOP_LEFS = $(abspath $(SECTOR_SPARES_VIEWS))/mtp_sector.lef

# Parasitics of a corner: the typical extraction, with its capacitance scaled by 1.12 at slow and
# by 0.88 at fast as sign-off scales its own
# $(call fill_spef,RC_DIR,CORNER)
fill_spef = $(1)/final$(if $(filter typ,$(2)),,_$(2)).spef
FILL_CORNERS := slow typ fast
FILL_CAP_SCALE.slow := 1.12
FILL_CAP_SCALE.fast := 0.88
fill_corner_name = $(if $(filter slow,$(1)),$(SLOW_CORNER),$(if $(filter typ,$(1)),$(TYPICAL_CORNER),$(FAST_CORNER)))

# Fill boxes and extraction
# $(call fill_rc,LEVEL,GDS,RC_DIR,DEF,EXTRA_LEFS)
define fill_rc
$(3)/boxes.txt: $(2) scripts/fill_boxes.py
	mkdir -p $(3)
	$(PYTHON_EXE) scripts/fill_boxes.py $(2) $$@ --top $(1) > $(3)/boxes.log 2>&1 || { cat $(3)/boxes.log; rm -f $$@; exit 1; }
	cat $(3)/boxes.log

# The databases are read as they stand and never rebuilt from here
$(3)/database.md5: FORCE $(4) $(5)
	@$$(call stamp,$$@,$(4) $(5))

$(3)/final.spef: $(3)/boxes.txt $(3)/database.md5 flow/fill/fill_rc.tcl
	EXTRACT_DEF=$(abspath $(4)) EXTRACT_SPEF=$(abspath $$@) EXTRACT_LEFS="$(5)" FILL_BOXES=$(abspath $(3))/boxes.txt \
		/usr/bin/time -v -o $(3)/extract.time $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit flow/fill/fill_rc.tcl \
		> $(3)/extract.log 2>&1 || { tail -20 $(3)/extract.log; rm -f $$@; exit 1; }
	test -s $$@ || { tail -5 $(3)/extract.log; exit 1; }
	grep -h "^fill \|RCX-0045" $(3)/extract.log
	grep -h "Elapsed (wall clock)\|Maximum resident set size" $(3)/extract.time

$(3)/final_%.spef: $(3)/final.spef
	sed '/^\*C_UNIT 1 PF$$$$/s/1 PF/$$(FILL_CAP_SCALE.$$*) PF/' $$< > $$@.new
	grep -q '^\*C_UNIT $$(FILL_CAP_SCALE.$$*) PF$$$$' $$@.new || { echo "$$<: no capacitance unit of 1 PF to scale"; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call fill_rc,mtp_sector,$(FILL_SECTOR_GDS),$(FILL_SECTOR_RC),$(FILL_SECTOR_DEF),))
$(eval $(call fill_rc,halfbeak_mtp,$(FILL_TOP_GDS),$(FILL_TOP_RC),$(FILL_TOP_DEF),$(FILL_TOP_LEFS)))

.PHONY: fill-rc-sector fill-rc-top
fill-rc-sector: $(foreach corner,$(FILL_CORNERS),$(call fill_spef,$(FILL_SECTOR_RC),$(corner)))
fill-rc-top: $(foreach corner,$(FILL_CORNERS),$(call fill_spef,$(FILL_TOP_RC),$(corner)))

# Sector views of release 1.3: the timing models written as release 1.2's, from the extraction with
# fill, and the abstract and netlist of release 1.2
fill_sector_views_env = $(sector_spares_env) BUILD_DIR=$(CURDIR)/$(FILL_SECTOR_RC) FINAL_DIR=$(CURDIR)/$(FILL_SECTOR_RC) \
	VIEWS_DIR=$(CURDIR)/$(FILL_SECTOR_VIEWS)

# The views script reads the database beside its parasitics, so release 1.2's is linked there
$(FILL_SECTOR_RC)/final.odb: | $(SECTOR_SPARES_FINAL)/final.odb
	mkdir -p $(@D)
	ln -sf $(abspath $(SECTOR_SPARES_FINAL))/final.odb $@

$(FILL_SECTOR_VIEWS)/mtp_sector_%.lib: $(FILL_SECTOR_RC)/final.spef $(FILL_SECTOR_RC)/database.md5 $(SECTOR_FLOW)/views.tcl \
		| $(FILL_SECTOR_RC)/final.odb
	mkdir -p $(FILL_SECTOR_VIEWS)
	$(fill_sector_views_env) VIEW_CORNER=$* $(call layout,$(SECTOR_FLOW)/views.tcl,$(FILL_SECTOR_VIEWS)/views_$*.log) \
		|| { tail -20 $(FILL_SECTOR_VIEWS)/views_$*.log; exit 1; }

$(FILL_SECTOR_VIEWS)/mtp_sector.lef $(FILL_SECTOR_VIEWS)/mtp_sector.v: $(FILL_SECTOR_VIEWS)/%: $(SECTOR_SPARES_VIEWS)/% \
		$(FILL_SECTOR_RC)/database.md5
	mkdir -p $(FILL_SECTOR_VIEWS)
	cp $(SECTOR_SPARES_VIEWS)/$* $@

$(FILL_SECTOR_VIEWS)/mtp_sector.spef: $(FILL_SECTOR_RC)/final.spef
	mkdir -p $(FILL_SECTOR_VIEWS)
	cp $< $@

FILL_SECTOR_VIEW_FILES = $(foreach corner,$(FILL_CORNERS),$(FILL_SECTOR_VIEWS)/mtp_sector_$(corner).lib) \
	$(addprefix $(FILL_SECTOR_VIEWS)/mtp_sector.,lef v spef)

.PHONY: views-fill-sector
views-fill-sector: $(FILL_SECTOR_VIEW_FILES)

# Timing of one level, extraction, mode and corner, as the own clock slew check loads it. Each
# session runs again on every call, as the other own checks do, and only the extractions are kept.
# The names that scripts/checks.mk defines are expanded in the recipes alone, because the Makefile
# may read this file first.
# $(call fill_session,LEVEL,KIND,MODE,CORNER)
define fill_session
$(FILL_CHECKS)/$(1)/timing_$(2)_$(3)_$(4).rpt: FORCE $(if $(filter grounded,$(2)),$(FILL_SPEF.$(1).$(2).$(4)) \
		$(call fill_libs.$(1).$(2),$(4)))
	mkdir -p $$(@D)
	rm -f $$@
	CLOCK_SLEW_LEVEL=$(1) CLOCK_SLEW_CORNER=$(4) CLOCK_SLEW_MODE=$(3) CLOCK_SLEW_NETLIST=$$(fill_netlist.$(1)) \
		CLOCK_SLEW_SPEF=$$(FILL_SPEF.$(1).$(2).$(4)) CLOCK_SLEW_SDC="$$(fill_sdc.$(1).$(3))" \
		CLOCK_SLEW_LIBS="$$(call fill_libs.$(1).$(2),$(4))" CLOCK_SLEW_REPORT=$$(@D)/clock_slew_$(2)_$(3)_$(4).rpt \
		FILL_TIMING_REPORT=$$@ FILL_TIMING_ENDPOINTS=$$(@D)/hold_$(2)_$(3)_$(4).txt \
		$$(call layout,scripts/fill_timing.tcl,$$(@D)/timing_$(2)_$(3)_$(4).log) \
		|| { grep -h "Error" $$(@D)/timing_$(2)_$(3)_$(4).log; rm -f $$@; exit 1; }
endef

FILL_MODES := func shift
fill_sdc.mtp_sector.func = $(SECTOR_SDC_FUNC)
fill_sdc.mtp_sector.shift = $(SECTOR_SDC_SHIFT)
fill_sdc.halfbeak_mtp.func = $(TOP_SDC_FUNC)
fill_sdc.halfbeak_mtp.shift = $(TOP_SDC_SHIFT)
fill_netlist.mtp_sector = $(call level_netlist,$(FILL_SECTOR_RUN))
fill_netlist.halfbeak_mtp = $(call level_netlist,$(FILL_TOP_RUN))

# The unfilled side reads the parasitics and views of release 1.2 as the own checks read them
$(foreach corner,$(FILL_CORNERS),\
	$(eval FILL_SPEF.mtp_sector.unfilled.$(corner) = $$(call level_spef,$$(FILL_SECTOR_RUN),$$(call fill_corner_name,$(corner)))) \
	$(eval FILL_SPEF.mtp_sector.grounded.$(corner) = $(call fill_spef,$(FILL_SECTOR_RC),$(corner))) \
	$(eval FILL_SPEF.halfbeak_mtp.unfilled.$(corner) = $$(call level_spef,$$(FILL_TOP_RUN),$$(call fill_corner_name,$(corner)))) \
	$(eval FILL_SPEF.halfbeak_mtp.grounded.$(corner) = $(call fill_spef,$(FILL_TOP_RC),$(corner))))
fill_libs.mtp_sector.unfilled =
fill_libs.mtp_sector.grounded =
fill_libs.halfbeak_mtp.unfilled = $(abspath $(SECTOR_SPARES_VIEWS))/mtp_sector_$(1).lib
fill_libs.halfbeak_mtp.grounded = $(FILL_SECTOR_VIEWS)/mtp_sector_$(1).lib

$(foreach level,mtp_sector halfbeak_mtp,$(foreach kind,unfilled grounded,$(foreach mode,$(FILL_MODES),\
	$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_session,$(level),$(kind),$(mode),$(corner)))))))

fill_sessions = $(foreach kind,unfilled grounded,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
	$(FILL_CHECKS)/$(1)/timing_$(kind)_$(mode)_$(corner).rpt)))

# Flat timing of both levels with both extractions, in each mode. The least slacks go to the flat
# timing script as the own flat check gives them, so a miss is listed in its report, and the fill
# check judges the figures.
FILL_SETUP_MIN ?= 0.80
FILL_HOLD_MIN_SECTOR ?= 0.0895
FILL_HOLD_MIN_TOP ?= 0.1015
FILL_HOLD_MIN_FLAT ?= 0.0186
fill_flat_least.func = $(FILL_SETUP_MIN) $(FILL_HOLD_MIN_FLAT)
fill_flat_least.shift = 0 0

# $(call fill_flat,KIND,MODE)
define fill_flat
$(FILL_CHECKS)/flat/$(1)_$(2).rpt: FORCE $(if $(filter grounded,$(1)),$(foreach corner,slow fast,\
		$(FILL_SPEF.halfbeak_mtp.$(1).$(corner)) $(FILL_SPEF.mtp_sector.$(1).$(corner))))
	mkdir -p $$(@D)
	rm -f $$@ $$@.*
	FLAT_MODE=$(2) FLAT_SDC="$$(fill_sdc.halfbeak_mtp.$(2))" FLAT_SETUP_MIN=$$(word 1,$$(fill_flat_least.$(2))) \
		FLAT_HOLD_MIN=$$(word 2,$$(fill_flat_least.$(2))) FLAT_REPORT=$$@ FLAT_PROPAGATED=1 \
		FLAT_NETLISTS="$$(fill_netlist.mtp_sector) $$(fill_netlist.halfbeak_mtp)" \
		FLAT_SPEF_SLOW="$$(FILL_SPEF.halfbeak_mtp.$(1).slow) $$(FILL_SPEF.mtp_sector.$(1).slow)" \
		FLAT_SPEF_FAST="$$(FILL_SPEF.halfbeak_mtp.$(1).fast) $$(FILL_SPEF.mtp_sector.$(1).fast)" \
		$$(call layout,scripts/flat_timing.tcl,$$(@D)/$(1)_$(2).log) || test -s $$@ \
		|| { grep -h "Error" $$(@D)/$(1)_$(2).log; exit 1; }
endef

$(foreach kind,unfilled grounded,$(foreach mode,$(FILL_MODES),$(eval $(call fill_flat,$(kind),$(mode)))))

# Targets of the fill: setup at slow in the functional mode, hold at fast with floating fill bounded
# by the unfilled and the grounded extraction, and the data and clock-path slew limits of each corner
FILL_DATA_SLEW ?= slow=0.80 typ=0.54 fast=0.40
FILL_CLOCK_SLEW ?= slow=0.225 typ=0.150 fast=0.105
fill_timing_check = python3 scripts/fill_check.py timing --level $(1) --reports $(FILL_CHECKS)/$(1) \
	--setup-min $(FILL_SETUP_MIN) --hold-min $(2) --data-slew $(FILL_DATA_SLEW) --clock-slew $(FILL_CLOCK_SLEW) \
	--spef $(3) $(4) > $(FILL_CHECKS)/$(1)/timing.txt; status=$$?; cat $(FILL_CHECKS)/$(1)/timing.txt; exit $$status

.PHONY: check-fill-timing-sector check-fill-timing-top check-fill-timing-flat check-fill-timing-bad
check-fill-timing-sector: $(call fill_sessions,mtp_sector)
	$(call fill_timing_check,mtp_sector,$(FILL_HOLD_MIN_SECTOR),$(FILL_SPEF.mtp_sector.unfilled.typ),$(FILL_SPEF.mtp_sector.grounded.typ))

check-fill-timing-top: $(call fill_sessions,halfbeak_mtp)
	$(call fill_timing_check,halfbeak_mtp,$(FILL_HOLD_MIN_TOP),$(FILL_SPEF.halfbeak_mtp.unfilled.typ),$(FILL_SPEF.halfbeak_mtp.grounded.typ))

check-fill-timing-flat: $(foreach kind,unfilled grounded,$(foreach mode,$(FILL_MODES),$(FILL_CHECKS)/flat/$(kind)_$(mode).rpt))
	python3 scripts/fill_check.py flat --reports $(FILL_CHECKS)/flat --setup-min $(FILL_SETUP_MIN) \
		--hold-min $(FILL_HOLD_MIN_FLAT) > $(FILL_CHECKS)/flat/timing.txt; status=$$?; cat $(FILL_CHECKS)/flat/timing.txt; exit $$status

# Power at the typical corner with the activity, port constraints and macro Liberty of sign-off's
# power step. The top counts each sector at the power of the sector's own check, as sign-off
# counts it. The static drop and EM scale with the power.
# $(call fill_power,LEVEL,KIND,RUN_VARIABLE,DEF,EXTRA_LEFS)
define fill_power
$(FILL_CHECKS)/$(1)/power_$(2).rpt: FORCE $(if $(filter grounded,$(2)),$(FILL_SPEF.$(1).$(2).typ))
	mkdir -p $$(@D)
	rm -f $$@
	POWER_LEVEL=$(1) POWER_DEF=$(4) POWER_LEFS="$(5)" POWER_SPEF=$$(FILL_SPEF.$(1).$(2).typ) \
		POWER_LIBS="$$(wildcard $$(SIGNOFF_DIR)/$$($(3))/power/macro*.lib)" \
		POWER_PORTS=$$(SIGNOFF_DIR)/$$($(3))/power/ports.sdc POWER_ACTIVITY=$$(SIGNOFF_DIR)/$$($(3))/activity/activity.tcl \
		POWER_BLOCKS=mtp_sector POWER_REPORT=$$@ \
		$(VIEWER) -no_init -no_splash -threads $(THREADS) -exit scripts/fill_power.tcl > $$(@D)/power_$(2).log 2>&1 \
		|| { tail -20 $$(@D)/power_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach kind,unfilled grounded,\
	$(eval $(call fill_power,mtp_sector,$(kind),FILL_SECTOR_RUN,$(FILL_SECTOR_DEF),)) \
	$(eval $(call fill_power,halfbeak_mtp,$(kind),FILL_TOP_RUN,$(FILL_TOP_DEF),$(FILL_TOP_LEFS))))

# The own EM check of each level on release 1.2's run, again into the fill checks' folder
$(FILL_CHECKS)/em/%/em.rpt: FORCE
	mkdir -p $(FILL_CHECKS)/em
	$(CHECKS_MAKE) check-em-$(if $(filter mtp_sector,$*),sector,top) CHECKS=$(abspath $(FILL_CHECKS))/em \
		SECTOR_RUN=$(FILL_SECTOR_RUN) TOP_RUN=$(FILL_TOP_RUN) \
		> $(FILL_CHECKS)/em/$*.log 2>&1 || { cat $(FILL_CHECKS)/em/$*.log; exit 1; }

# $(call fill_power_check,LEVEL,RUN,EM_MAX_PCT,EXTRA_OPTIONS)
fill_power_check = python3 scripts/fill_check.py power --level $(1) --reports $(FILL_CHECKS)/$(1) \
	--signoff $(SIGNOFF_DIR)/$(2)/report.json --em $(FILL_CHECKS)/em/$(1)/em.rpt --em-max $(3) $(4) \
	> $(FILL_CHECKS)/$(1)/power.txt; status=$$?; cat $(FILL_CHECKS)/$(1)/power.txt; exit $$status

.PHONY: check-fill-power-sector check-fill-power-top
check-fill-power-sector: $(FILL_CHECKS)/mtp_sector/power_unfilled.rpt $(FILL_CHECKS)/mtp_sector/power_grounded.rpt \
		$(FILL_CHECKS)/em/mtp_sector/em.rpt
	$(call fill_power_check,mtp_sector,$(FILL_SECTOR_RUN),$(EM_SECTOR_MAX_PCT))

check-fill-power-top: $(FILL_CHECKS)/halfbeak_mtp/power_unfilled.rpt $(FILL_CHECKS)/halfbeak_mtp/power_grounded.rpt \
		$(FILL_CHECKS)/mtp_sector/power_unfilled.rpt $(FILL_CHECKS)/mtp_sector/power_grounded.rpt \
		$(FILL_CHECKS)/em/halfbeak_mtp/em.rpt
	$(call fill_power_check,halfbeak_mtp,$(FILL_TOP_RUN),$(EM_TOP_MAX_PCT),--block-reports $(FILL_CHECKS)/mtp_sector)

# The fill checks on bad inputs, each of which they must fail for the reason named
FILL_BAD = $(FILL_CHECKS)/bad
FILL_MAKE = $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l flow/fill_timing.mk Makefile),,-f flow/fill_timing.mk)

check-fill-timing-bad: $(call fill_spef,$(FILL_SECTOR_RC),slow)
	rm -rf $(FILL_BAD)
	mkdir -p $(FILL_BAD)

	# the sector's figures against a hold limit above what it measures
	! $(FILL_MAKE) check-fill-timing-sector FILL_CHECKS=$(FILL_BAD)/hold FILL_HOLD_MIN_SECTOR=0.5 > $(FILL_BAD)/hold.log 2>&1
	grep -q "^FAIL mtp_sector func fast hold, .*, least 0.5000 ns" $(FILL_BAD)/hold/mtp_sector/timing.txt
	grep -q "^FAIL mtp_sector shift fast hold, .*, least 0.5000 ns" $(FILL_BAD)/hold/mtp_sector/timing.txt
	! grep "^FAIL mtp_sector .* \(slow\|typ\) hold" $(FILL_BAD)/hold/mtp_sector/timing.txt

	# the extraction with fill at slow with the largest data net made ten times its capacitance
	awk 'NR == FNR { if ($$1 == "*NAME_MAP") names = 1; else if ($$1 ~ /^\*[0-9]+$$/ && names) name[$$1] = $$2; \
	    if ($$1 == "*D_NET" && name[$$2] !~ /^clk/ && $$3 > most) { most = $$3; net = $$2 }; next } \
	    $$1 == "*D_NET" { inside = ($$2 == net); if (inside) $$3 *= 10 } \
	    inside && $$1 == "*CAP" { caps = 1 } inside && ($$1 == "*RES" || $$1 == "*END") { caps = 0 } \
	    caps && $$1 ~ /^[0-9]+$$/ { $$NF *= 10 } { print } END { print name[net] > "$(FILL_BAD)/slow_net.txt" }' \
	    $< $< > $(FILL_BAD)/slow_net.spef
	test -s $(FILL_BAD)/slow_net.txt
	! $(FILL_MAKE) check-fill-timing-sector FILL_CHECKS=$(FILL_BAD)/slow_net \
		FILL_SPEF.mtp_sector.grounded.slow=$(FILL_BAD)/slow_net.spef > $(FILL_BAD)/slow_net.log 2>&1
	grep -q "^FAIL mtp_sector func slow data slew" $(FILL_BAD)/slow_net/mtp_sector/timing.txt
	grep -q "^FAIL mtp_sector shift slow data slew" $(FILL_BAD)/slow_net/mtp_sector/timing.txt
	! grep "^FAIL mtp_sector .* \(typ\|fast\) " $(FILL_BAD)/slow_net/mtp_sector/timing.txt

	# a figure that does not parse and a session report that is missing
	cp -r $(FILL_BAD)/hold/mtp_sector $(FILL_BAD)/unparsed
	sed -i 's/^setup worst slack: .*/setup worst slack: n\/a ns/' $(FILL_BAD)/unparsed/timing_grounded_func_typ.rpt
	rm $(FILL_BAD)/unparsed/timing_unfilled_shift_fast.rpt
	! python3 scripts/fill_check.py timing --level mtp_sector --reports $(FILL_BAD)/unparsed --setup-min $(FILL_SETUP_MIN) \
		--hold-min $(FILL_HOLD_MIN_SECTOR) --data-slew $(FILL_DATA_SLEW) --clock-slew $(FILL_CLOCK_SLEW) \
		--spef $(FILL_SPEF.mtp_sector.unfilled.typ) $(FILL_SPEF.mtp_sector.grounded.typ) > $(FILL_BAD)/unparsed.txt
	grep -q "^FAIL unparsed: .*timing_grounded_func_typ.rpt: 'n/a' is not a number" $(FILL_BAD)/unparsed.txt
	grep -q "^FAIL unparsed: .*timing_unfilled_shift_fast.rpt does not exist" $(FILL_BAD)/unparsed.txt
	@echo "the fill checks failed on every bad input"
