# Release 1.4: crosstalk delay of the sector alone and of the flat top, on release 1.3's layouts

# Each coupling goes to ground at its victim times a switch factor: 3 late where the aggressor is
# faster than the victim, 2 where it is not, and 0 early, the rest of the early change being bounded
# by scripts/xtalk_check.py. The late side reads the extraction with the fill grounded, the top's
# with a grounded Metal4 plane over the monitor keep-out as well, and the early side the extraction
# without fill. Each net's fill capacitance counts as one more coupling to a faster neighbour.
XTALK ?= $(BUILD)/si/xtalk
XTALK_CORNERS := slow typ fast
XTALK_MODES := func shift
XTALK_SCALE.slow := 1.12
XTALK_SCALE.typ := 1
XTALK_SCALE.fast := 0.88
XTALK_SECTORS := u_sector0 u_sector1 u_sector2 u_sector3
XTALK_PERIOD ?= 8.3167
XTALK_PATH_SLACK ?= 0.6
XTALK_DATA_SLEW ?= slow=0.80 typ=0.54 fast=0.40
XTALK_CLOCK_SLEW ?= slow=0.225 typ=0.150 fast=0.105
XTALK_FILL.late ?= 2
XTALK_FILL.early ?= -1

# Top extraction with the monitor keep-out covered by a grounded Metal4 plane, which stands for the
# monitor's own wiring under the block's Metal5, TopMetal1 and clock trunk there
XTALK_PLANE = $(BUILD)/si/halfbeak_mtp_plane
$(XTALK_PLANE)/boxes.txt: $(FILL_TOP_RC)/boxes.txt $(FILL_TOP_RC)/database.md5
	mkdir -p $(@D)
	awk '/^BLOCKAGES/, /^END BLOCKAGES/' $(FILL_TOP_DEF) | awk '$$2 == "LAYER" && $$3 == "Metal4" && $$4 == "RECT" \
		{ print "Metal4", $$6, $$7, $$10, $$11 }' > $@.plane
	test "$$(wc -l < $@.plane)" -eq 1 || { echo "$(FILL_TOP_DEF): not one Metal4 keep-out"; exit 1; }
	cat $< $@.plane > $@
	rm $@.plane

$(XTALK_PLANE)/final.spef: $(XTALK_PLANE)/boxes.txt flow/fill/fill_rc.tcl
	EXTRACT_DEF=$(abspath $(FILL_TOP_DEF)) EXTRACT_SPEF=$(abspath $@) EXTRACT_LEFS="$(FILL_TOP_LEFS)" \
		FILL_BOXES=$(abspath $<) $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit flow/fill/fill_rc.tcl \
		> $(XTALK_PLANE)/extract.log 2>&1 || { tail -20 $(XTALK_PLANE)/extract.log; rm -f $@; exit 1; }
	test -s $@

# Parts of each level: the base of each side, the fill extractions and the instances read
xtalk_parts.mtp_sector := sector
xtalk_parts.flat := top sector
xtalk_late.mtp_sector.sector = $(FILL_SECTOR_RC)/final.spef
xtalk_early.mtp_sector.sector = $(call level_spef,$(FILL_SECTOR_RUN),$(TYPICAL_CORNER))
xtalk_with.mtp_sector.sector = $(FILL_SECTOR_RC)/final.spef
xtalk_instances.mtp_sector.sector =
xtalk_late.flat.top = $(XTALK_PLANE)/final.spef
xtalk_early.flat.top = $(call level_spef,$(FILL_TOP_RUN),$(TYPICAL_CORNER))
xtalk_with.flat.top = $(FILL_TOP_RC)/final.spef
xtalk_instances.flat.top = --instances
xtalk_late.flat.sector = $(xtalk_late.mtp_sector.sector)
xtalk_early.flat.sector = $(xtalk_early.mtp_sector.sector)
xtalk_with.flat.sector = $(xtalk_with.mtp_sector.sector)
xtalk_instances.flat.sector = --instances $(XTALK_SECTORS)
xtalk_netlists.mtp_sector = $(fill_netlist.mtp_sector)
xtalk_netlists.flat = $(fill_netlist.mtp_sector) $(fill_netlist.halfbeak_mtp)
xtalk_sdc.mtp_sector.func = $(SECTOR_SDC_FUNC)
xtalk_sdc.mtp_sector.shift = $(SECTOR_SDC_SHIFT)
xtalk_sdc.flat.func = $(TOP_SDC_FUNC)
xtalk_sdc.flat.shift = $(TOP_SDC_SHIFT)
xtalk_asynchronous.mtp_sector =
xtalk_asynchronous.flat = reg_clk

# Passes: the grounded extraction gives the first transitions, and each pass is built on those of
# every pass before it, since a victim that crosstalk slows finds more of its aggressors faster. The
# last pass makes the bound once its own transitions turn no further coupling faster. Its windows
# then set aside the couplings whose nets never switch together, mode by mode.
xtalk_transitions.a = $(foreach mode,$(XTALK_MODES),$(1)/grounded_$(mode).tr)
xtalk_transitions.b = $(call xtalk_transitions.a,$(1)) $(foreach mode,$(XTALK_MODES),$(1)/a_$(mode).tr)
xtalk_transitions.c = $(call xtalk_transitions.b,$(1)) $(foreach mode,$(XTALK_MODES),$(1)/b_$(mode).tr)
xtalk_transitions.d = $(call xtalk_transitions.c,$(1)) $(foreach mode,$(XTALK_MODES),$(1)/c_$(mode).tr)
xtalk_transitions.e = $(call xtalk_transitions.d,$(1)) $(foreach mode,$(XTALK_MODES),$(1)/d_$(mode).tr)
xtalk_transitions.f = $(call xtalk_transitions.e,$(1)) $(foreach mode,$(XTALK_MODES),$(1)/e_$(mode).tr)
XTALK_PASSES := a b c d e f
XTALK_LAST := f
xtalk_transitions.closure = $(call xtalk_transitions.$(XTALK_LAST),$(1)) $(foreach mode,$(XTALK_MODES),$(1)/$(XTALK_LAST)_$(mode).tr)
xtalk_transitions.w_func = $(call xtalk_transitions.closure,$(1))
xtalk_transitions.w_shift = $(call xtalk_transitions.closure,$(1))
xtalk_windows.w_func = --windows $(1)/$(XTALK_LAST)_func.windows --period $(XTALK_PERIOD)
xtalk_windows.w_shift = --windows $(1)/$(XTALK_LAST)_shift.windows --period $(XTALK_PERIOD)

# $(call xtalk_spef,LEVEL,CORNER,PART,PASS,SIDE)
define xtalk_spef
$(XTALK)/$(1)/$(2)/$(3)_$(4)_$(5).spef: $(call xtalk_transitions.$(4),$(XTALK)/$(1)/$(2)) $(call xtalk_windows_files.$(4),$(1),$(2)) \
		$(xtalk_$(5).$(1).$(3)) $(xtalk_with.$(1).$(3)) scripts/xtalk_spef.py
	mkdir -p $$(@D)
	python3 scripts/xtalk_spef.py $$(xtalk_$(5).$(1).$(3)) $$@ --side $(5) \
		--transitions $(call xtalk_transitions.$(4),$(XTALK)/$(1)/$(2)) $(xtalk_instances.$(1).$(3)) \
		$(call xtalk_windows.$(4),$(XTALK)/$(1)/$(2)) --asynchronous $(xtalk_asynchronous.$(1)) \
		--fill-with $(xtalk_with.$(1).$(3)) --fill-without $$(xtalk_early.$(1).$(3)) \
		--fill-factor $(XTALK_FILL.$(5)) --cap-unit $(XTALK_SCALE.$(2)) $(XTALK_FACTORS.$(5)) \
		--early-list $$(@:.spef=.early) --summary $$(@:.spef=.txt) > /dev/null || { cat $$(@:.spef=.txt); rm -f $$@; exit 1; }
endef

xtalk_windows_files.w_func = $(XTALK)/$(1)/$(2)/$(XTALK_LAST)_func.windows
xtalk_windows_files.w_shift = $(XTALK)/$(1)/$(2)/$(XTALK_LAST)_shift.windows

# Grounded parasitics of a corner for the first pass
xtalk_grounded.mtp_sector = $(call fill_spef,$(FILL_SECTOR_RC),$(1))
xtalk_grounded.flat = $(call fill_spef,$(FILL_TOP_RC),$(1)) $(call fill_spef,$(FILL_SECTOR_RC),$(1))

xtalk_limit = $(patsubst $(2)=%,%,$(filter $(2)=%,$(1)))

# $(call xtalk_session,LEVEL,CORNER,PASS,MODE): timing, transitions and windows of one pass
define xtalk_session
$(XTALK)/$(1)/$(2)/$(3)_$(4).rpt: $(if $(filter grounded,$(3)),$(call xtalk_grounded.$(1),$(2)),\
		$(foreach part,$(xtalk_parts.$(1)),$(XTALK)/$(1)/$(2)/$(part)_$(3)_late.spef $(XTALK)/$(1)/$(2)/$(part)_$(3)_early.spef)) \
		scripts/xtalk_session.tcl
	mkdir -p $$(@D)
	rm -f $$@
	XTALK_LEVEL=$(1) XTALK_CORNER=$(2) XTALK_MODE=$(4) XTALK_REPORT=$$@ XTALK_SDC="$$(xtalk_sdc.$(1).$(4))" \
		XTALK_NETLISTS="$$(xtalk_netlists.$(1))" XTALK_LIBS= XTALK_PATH_SLACK=$(XTALK_PATH_SLACK) \
		XTALK_DATA_LIMIT=$(call xtalk_limit,$(XTALK_DATA_SLEW),$(2)) XTALK_CLOCK_LIMIT=$(call xtalk_limit,$(XTALK_CLOCK_SLEW),$(2)) \
		XTALK_SPEF_LATE="$(if $(filter grounded,$(3)),$(call xtalk_grounded.$(1),$(2)),$(foreach part,$(xtalk_parts.$(1)),$(XTALK)/$(1)/$(2)/$(part)_$(3)_late.spef))" \
		XTALK_SPEF_EARLY="$(if $(filter grounded,$(3)),$(call xtalk_grounded.$(1),$(2)),$(foreach part,$(xtalk_parts.$(1)),$(XTALK)/$(1)/$(2)/$(part)_$(3)_early.spef))" \
		XTALK_TRANSITIONS=$$(@:.rpt=.tr) XTALK_WINDOWS=$$(@:.rpt=.windows) \
		$$(call layout,scripts/xtalk_session.tcl,$$(@:.rpt=.log)) || { grep -h "Error" $$(@:.rpt=.log); rm -f $$@; exit 1; }

$(XTALK)/$(1)/$(2)/$(3)_$(4).tr $(XTALK)/$(1)/$(2)/$(3)_$(4).windows: $(XTALK)/$(1)/$(2)/$(3)_$(4).rpt
	test -s $$@
endef

$(foreach level,mtp_sector flat,$(foreach corner,$(XTALK_CORNERS),\
	$(foreach part,$(xtalk_parts.$(level)),$(foreach pass,$(XTALK_PASSES) w_func w_shift,$(foreach side,late early,\
		$(eval $(call xtalk_spef,$(level),$(corner),$(part),$(pass),$(side)))))) \
	$(foreach mode,$(XTALK_MODES),$(foreach pass,grounded $(XTALK_PASSES),$(eval $(call xtalk_session,$(level),$(corner),$(pass),$(mode)))) \
		$(eval $(call xtalk_session,$(level),$(corner),w_$(mode),$(mode))))))

# Closure of the bound: with the last pass's own transitions, no coupling turns faster than it took
# $(call xtalk_closure,LEVEL,CORNER,PART)
define xtalk_closure
$(XTALK)/$(1)/$(2)/$(3)_closure.txt: $(call xtalk_transitions.closure,$(XTALK)/$(1)/$(2)) $(XTALK)/$(1)/$(2)/$(3)_$(XTALK_LAST)_late.spef
	python3 scripts/xtalk_spef.py $$(xtalk_late.$(1).$(3)) /dev/null --side late \
		--transitions $(call xtalk_transitions.closure,$(XTALK)/$(1)/$(2)) $(xtalk_instances.$(1).$(3)) \
		--summary $$@.new > /dev/null
	grep "^faster:" $(XTALK)/$(1)/$(2)/$(3)_$(XTALK_LAST)_late.txt > $$@.used
	grep "^faster:" $$@.new > $$@.again
	cmp -s $$@.used $$@.again || { echo "$(1) $(2) $(3): the bound is not closed, $$$$(cat $$@.used) in the last pass," \
		"$$$$(cat $$@.again) with its own transitions"; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(foreach level,mtp_sector flat,$(foreach corner,$(XTALK_CORNERS),$(foreach part,$(xtalk_parts.$(level)),\
	$(eval $(call xtalk_closure,$(level),$(corner),$(part))))))

xtalk_reports = $(foreach corner,$(XTALK_CORNERS),$(foreach mode,$(XTALK_MODES),$(XTALK)/$(1)/$(corner)/$(2)_$(mode).rpt))
xtalk_windows_reports = $(foreach corner,$(XTALK_CORNERS),$(foreach mode,$(XTALK_MODES),\
	$(XTALK)/$(1)/$(corner)/w_$(mode)_$(mode).rpt))
xtalk_closures = $(foreach corner,$(XTALK_CORNERS),$(foreach part,$(xtalk_parts.$(1)),$(XTALK)/$(1)/$(corner)/$(part)_closure.txt))

# Liberty of each corner, for the drivers' resistance in the early bound
XTALK_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
XTALK_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
xtalk_libs = slow=$(XTALK_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib slow=$(XTALK_SRAM_LIB)_slow_1p08V_125C.lib \
	typ=$(XTALK_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib typ=$(XTALK_SRAM_LIB)_typ_1p20V_25C.lib \
	fast=$(XTALK_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib fast=$(XTALK_SRAM_LIB)_fast_1p32V_m55C.lib

# Release 1.3's figures with the fill, which the record compares with
XTALK_REFERENCE.mtp_sector = setup=slow:0.899 hold=fast:0.0990
XTALK_REFERENCE.flat = setup=slow:0.899 hold=fast:0.020

# $(call xtalk_check,LEVEL,KIND)
xtalk_check = python3 scripts/xtalk_check.py --level $(1) --reports $(XTALK)/$(1) --kind $(2) --parts $(xtalk_parts.$(1)) \
	--last $(XTALK_LAST) --libs $(xtalk_libs) --path-slack $(XTALK_PATH_SLACK) --data-slew "$(XTALK_DATA_SLEW)" \
	--clock-slew "$(XTALK_CLOCK_SLEW)" --reference "$(XTALK_REFERENCE.$(1))" > $(XTALK)/$(1)/$(2).txt; \
	status=$$?; cat $(XTALK)/$(1)/$(2).txt; exit $$status

.PHONY: check-xtalk-bound-sector check-xtalk-bound-flat check-xtalk-windows-sector check-xtalk-windows-flat
check-xtalk-bound-sector: $(call xtalk_reports,mtp_sector,$(XTALK_LAST)) $(call xtalk_closures,mtp_sector)
	$(call xtalk_check,mtp_sector,bound)

check-xtalk-bound-flat: $(call xtalk_reports,flat,$(XTALK_LAST)) $(call xtalk_closures,flat)
	$(call xtalk_check,flat,bound)

check-xtalk-windows-sector: $(call xtalk_windows_reports,mtp_sector)
	$(call xtalk_check,mtp_sector,windows)

check-xtalk-windows-flat: $(call xtalk_windows_reports,flat)
	$(call xtalk_check,flat,windows)

# The crosstalk check on bad inputs, and once with every coupling grounded, as release 1.3 timed it,
# where it must pass
XTALK_BAD = $(XTALK)/bad
XTALK_MAKE = $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l flow/xtalk.mk Makefile),,-f flow/xtalk.mk)

check-xtalk-bad: $(call xtalk_reports,mtp_sector,$(XTALK_LAST))
	rm -rf $(XTALK_BAD)
	mkdir -p $(XTALK_BAD)

	# every coupling once and grounded on both sides, without the fill allowance
	$(XTALK_MAKE) check-xtalk-bound-sector XTALK=$(XTALK_BAD)/grounded XTALK_FILL.late=0 XTALK_FILL.early=0 \
		"XTALK_FACTORS.late=--factors 1 1" "XTALK_FACTORS.early=--factors 1 1" > $(XTALK_BAD)/grounded.log 2>&1
	grep -q "^PASS mtp_sector crosstalk bound" $(XTALK_BAD)/grounded/mtp_sector/bound.txt

	# a figure that does not parse, and a path report that is missing
	cp -r $(XTALK)/mtp_sector $(XTALK_BAD)/unparsed
	sed -i 's/^hold worst slack: .*/hold worst slack: n\/a ns/' $(XTALK_BAD)/unparsed/typ/$(XTALK_LAST)_func.rpt
	! python3 scripts/xtalk_check.py --level mtp_sector --reports $(XTALK_BAD)/unparsed --kind bound --parts sector \
		--last $(XTALK_LAST) --libs $(xtalk_libs) --path-slack $(XTALK_PATH_SLACK) --data-slew "$(XTALK_DATA_SLEW)" \
		--clock-slew "$(XTALK_CLOCK_SLEW)" > $(XTALK_BAD)/unparsed.txt
	grep -q "^FAIL unparsed: .*typ/$(XTALK_LAST)_func.rpt: hold .n/a. is not a number" $(XTALK_BAD)/unparsed.txt
	rm $(XTALK_BAD)/unparsed/fast/$(XTALK_LAST)_shift.rpt.hold.json
	sed -i 's/^hold worst slack: n\/a ns/hold worst slack: 0.1 ns/' $(XTALK_BAD)/unparsed/typ/$(XTALK_LAST)_func.rpt
	! python3 scripts/xtalk_check.py --level mtp_sector --reports $(XTALK_BAD)/unparsed --kind bound --parts sector \
		--last $(XTALK_LAST) --libs $(xtalk_libs) --path-slack $(XTALK_PATH_SLACK) --data-slew "$(XTALK_DATA_SLEW)" \
		--clock-slew "$(XTALK_CLOCK_SLEW)" > $(XTALK_BAD)/missing.txt
	grep -q "^FAIL unparsed: .*fast/$(XTALK_LAST)_shift.rpt.hold.json does not exist" $(XTALK_BAD)/missing.txt
	@echo "the crosstalk check passed with every coupling grounded and failed on every bad input"

# ECO trials on the sector: the victims of the bound routed again at twice the spacing (all), and
# those of them whose late load fell without a longer route, routed again alone (kept). Each is judged
# against the unchanged layout on extractions without fill, by the bound without the fill allowance.
# The trials stand apart from the release, which ships the layouts of release 1.3.
SI_TRIAL ?= $(BUILD)/si/trial
SI_TRIAL_START = $(FILL_SECTOR_DEF)
SI_TRIAL_REPORTS ?= $(BUILD)/si/xtalk

$(SI_TRIAL)/victims.txt: $(foreach corner,$(XTALK_CORNERS),$(foreach mode,$(XTALK_MODES),\
		$(SI_TRIAL_REPORTS)/mtp_sector/$(corner)/$(XTALK_LAST)_$(mode).rpt)) scripts/xtalk_victims.py
	mkdir -p $(@D)
	python3 scripts/xtalk_victims.py --reports $(SI_TRIAL_REPORTS)/mtp_sector --last $(XTALK_LAST) --parts sector \
		--libs $(xtalk_libs) --data-slew "$(XTALK_DATA_SLEW)" --out $@

$(SI_TRIAL)/base/final.spef: $(SI_TRIAL_START) flow/eco/extract.tcl
	mkdir -p $(@D)
	$(call extract_spef,$(SI_TRIAL_START),$@,)

$(SI_TRIAL)/kept/victims.txt: $(SI_TRIAL)/base/final.spef $(SI_TRIAL)/all/final.spef scripts/si_filter.py
	mkdir -p $(@D)
	python3 scripts/si_filter.py $(SI_TRIAL)/base/final.spef $(SI_TRIAL)/all/final.spef $(SI_TRIAL)/all/route.nets $@

$(SI_TRIAL)/all/victims.txt: $(SI_TRIAL)/victims.txt
	mkdir -p $(@D)
	cp $< $@

# $(call si_trial,NAME)
define si_trial
$(SI_TRIAL)/$(1)/route.def: $(SI_TRIAL)/$(1)/victims.txt $(SI_TRIAL_START) flow/eco/si_route.tcl
	ROUTE_LEFS= ROUTE_DEF=$(CURDIR)/$(SI_TRIAL_START) ROUTE_OUT=$(CURDIR)/$(SI_TRIAL)/$(1)/route \
		ROUTE_VICTIMS=$(CURDIR)/$$< ROUTE_LAYERS=Metal2-Metal5 \
		$$(call layout,flow/eco/si_route.tcl,$(SI_TRIAL)/$(1)/route.log) || { tail -20 $(SI_TRIAL)/$(1)/route.log; exit 1; }
	grep "nets held" $(SI_TRIAL)/$(1)/route.log

$(SI_TRIAL)/$(1)/final.def: $(SI_TRIAL)/$(1)/route.def scripts/si_splice.py
	python3 scripts/si_splice.py $(SI_TRIAL_START) $$< $$@ --nets $(SI_TRIAL)/$(1)/route.nets

$(SI_TRIAL)/$(1)/final.spef: $(SI_TRIAL)/$(1)/final.def flow/eco/extract.tcl
	$$(call extract_spef,$$<,$$@,)
endef

$(foreach trial,all kept,$(eval $(call si_trial,$(trial))))

si_trial_judge = $(MAKE) --no-print-directory check-xtalk-bound-sector XTALK=$(SI_TRIAL)/judge_$(1) \
	xtalk_late.mtp_sector.sector=$(2) xtalk_early.mtp_sector.sector=$(2) xtalk_with.mtp_sector.sector=$(2) \
	"xtalk_grounded.mtp_sector=$(2)" XTALK_FILL.late=0 XTALK_FILL.early=0 > $(SI_TRIAL)/judge_$(1).log 2>&1 || true; \
	grep -v " shift " $(SI_TRIAL)/judge_$(1)/mtp_sector/bound.txt | grep -v "^FAIL mtp_sector bound" > $(SI_TRIAL)/$(1).txt

.PHONY: si-trials
si-trials: $(SI_TRIAL)/base/final.spef $(SI_TRIAL)/all/final.spef $(SI_TRIAL)/kept/final.spef
	$(call si_trial_judge,base,$(SI_TRIAL)/base/final.spef)
	$(call si_trial_judge,all,$(SI_TRIAL)/all/final.spef)
	$(call si_trial_judge,kept,$(SI_TRIAL)/kept/final.spef)
	python3 scripts/si_trials.py $(SI_TRIAL)/base.txt $(SI_TRIAL)/all.txt $(SI_TRIAL)/kept.txt | tee $(SI_TRIAL)/trials.txt

# Nets of the top over the monitor keep-out, aggressors for the monitor's own layout, with their
# transitions in the flat timing with the fill grounded
SI_KEEPOUT = $(BUILD)/si/keepout_aggressors.txt
$(SI_KEEPOUT): $(FILL_TOP_DEF) $(foreach corner,slow fast,$(XTALK)/flat/$(corner)/grounded_func.tr) scripts/keepout_nets.py
	mkdir -p $(@D)
	python3 scripts/keepout_nets.py $(FILL_TOP_DEF) --transitions $(foreach corner,slow fast,\
		$(corner)=$(XTALK)/flat/$(corner)/grounded_func.tr) > $@.new
	mv $@.new $@
	tail -1 $@

.PHONY: keepout-aggressors
keepout-aggressors: $(SI_KEEPOUT)
