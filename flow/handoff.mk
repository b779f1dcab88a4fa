# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, parasitics and resolved
# constraints by corner, source constraints, pin order, and the IR, EM and test results

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift

# Stamps of each level's sign-off run and of the own checks, which the Makefile's signoff rules write.
# The views are those of release 1.5, the fill on the layouts of release 1.2.
SECTOR_SIGNED := $(BUILD)/signoff/mtp_sector_fill.signed
TOP_SIGNED := $(BUILD)/signoff/halfbeak_mtp_fill.signed
CHECKS_PASSED := $(BUILD)/checks/passed

# $(call pin_order,DATABASE,OUTPUT)
pin_order = PIN_ORDER=$(CURDIR)/$(2) PIN_DB=$(CURDIR)/$(1) $(call layout,scripts/pin_order_of.tcl,$(2).log)

# Resolved constraints, one mode and corner a file, each read back in a fresh session
# $(call resolved_sdc,FOLDER,LEVEL,MODE_CORNER,EXTRA_LEFS,BLOCK_LIBERTY_STEM)
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))
kit_corner = $(firstword $(subst _, ,$(call handoff_corner,$(1))))
handoff_run.mtp_sector = $(SECTOR_RUN)
handoff_run.halfbeak_mtp = $(TOP_RUN)
handoff_sdc = $(foreach suffix,.sdc _eco.sdc,$(abspath constraints/$(1)$(if $(filter shift,$(call handoff_mode,$(2))),_shift)$(suffix)))
resolved_env = DESIGN_NAME=$(2) BUILD_DIR=$(abspath $(1)/logs) RESOLVED_CORNER=$(call kit_corner,$(3)) \
	SDC_FILE="$(call handoff_sdc,$(2),$(3))" \
	RESOLVED_DEF=$(abspath $(BUILD)/signoff/$(handoff_run.$(2))/layout/final.def) \
	RESOLVED_SPEF=$(abspath $(BUILD)/signoff/$(handoff_run.$(2))/parasitics/$(call handoff_corner,$(3)).spef) \
	RESOLVED_LEFS="$(4)" RESOLVED_LIBS="$(if $(5),$(5)_$(call kit_corner,$(3)).lib)" \
	RESOLVED_OUT=$(abspath $(1)/$(2)_$(3).sdc) RESOLVED_SLACK=$(abspath $(1)/logs/$(2)_$(3).slack)

define resolved_sdc
mkdir -p $(1)/logs
$(call resolved_env,$(1),$(2),$(3),$(4),$(5)) $(call layout,scripts/write_resolved_sdc.tcl,$(1)/logs/$(2)_$(3).log) \
	|| { tail -5 $(1)/logs/$(2)_$(3).log; exit 1; }
$(call resolved_env,$(1),$(2),$(3),$(4),$(5)) RESOLVED_READ_BACK=1 \
	$(call layout,scripts/write_resolved_sdc.tcl,$(1)/logs/$(2)_$(3).read_back.log) \
	|| { tail -5 $(1)/logs/$(2)_$(3).read_back.log; exit 1; }
endef

handoff_resolved = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

# EM from the own check, with the rail and current of each worst place
# $(call handoff_em,LEVEL,CHECK_TARGET)
handoff_em = python3 scripts/handoff_results.py em $(1) --report $(BUILD)/checks/$(1)/em.rpt --target "make $(2)" \
	--tech-lef $(TECH_LEF) --out $(HANDOFF)/$(1)/$(1)_em.rpt

# Crosstalk, glitch and signal EM from the own checks of release 1.4, which make checks has run
# $(call handoff_si,LEVEL,CROSSTALK_LEVEL,TOP)
handoff_si = python3 scripts/handoff_results.py si $(1) --bound $(XTALK)/$(2)/bound.txt --windows $(XTALK)/$(2)/windows.txt \
	--glitch $(CHECKS)/glitch/$(1)/glitch.rpt --em $(CHECKS)/signal_em/$(1)/signal_em.rpt $(3) \
	--out $(HANDOFF)/$(1)/$(1)_si.rpt

# BIST and scan results with the commit, and the notes. Both are written on every call, because
# they record the checkout.
# $(call handoff_tests,LEVEL,SCAN_TARGET,SCAN_NETLISTS[,BLOCK])
handoff_tests = python3 scripts/handoff_results.py tests $(1) --run $(BUILD)/signoff/$(handoff_run.$(1)) $(if $(4),--block-rtl $(4)) \
	--scan-log $(BUILD)/checks/$(1)/scan_shift.log --scan-chains $(BUILD)/checks/$(1)/scan_chains.txt \
	--scan-target "make $(2)" --scan-netlists $(3) --out $(HANDOFF)/$(1)/$(1)_tests.rpt
handoff_notes = python3 scripts/handoff_results.py notes $(1) --run $(BUILD)/signoff/$(handoff_run.$(1)) --folder $(HANDOFF)/$(1) \
	--final $(3) --fill $(4) $(2)

# The sector
$(HANDOFF)/mtp_sector/mtp_sector.pins: $(SECTOR_SPARES_FINAL)/final.odb scripts/pin_order.tcl scripts/pin_order_of.tcl
	mkdir -p $(dir $@)
	$(call pin_order,$<,$@)

# Parasitics with the fill, at each corner
fill_spef_of = $(1)/final$(if $(findstring typ_,$(2)),,_$(firstword $(subst _, ,$(2)))).spef

$(HANDOFF)/mtp_sector/mtp_sector_%.spef: $(SECTOR_SIGNED) fill-rc-sector
	mkdir -p $(@D)
	cp $(call fill_spef_of,$(FILL_SECTOR_RC),$*) $@

$(call handoff_resolved,mtp_sector): $(HANDOFF)/mtp_sector/mtp_sector_%.sdc: $(SECTOR_SIGNED) \
		scripts/write_resolved_sdc.tcl $(FLOW_LIB_FILES) $(SECTOR_ECO_SDC) constraints/mtp_sector_shift.sdc \
		constraints/mtp_sector_shift_eco.sdc
	$(call resolved_sdc,$(@D),mtp_sector,$*)

$(HANDOFF)/mtp_sector/mtp_sector_ir.rpt: $(SECTOR_SIGNED) scripts/ir_report.py
	python3 scripts/ir_report.py mtp_sector $(BUILD)/signoff/$(SECTOR_RUN) $(@D)

$(HANDOFF)/mtp_sector/mtp_sector_em.rpt: $(CHECKS_PASSED) scripts/handoff_results.py
	mkdir -p $(@D)
	$(call handoff_em,mtp_sector,check-em-sector)

handoff-signoff-sector: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mtp_sector/mtp_sector_$(corner).spef) \
	$(call handoff_resolved,mtp_sector) $(HANDOFF)/mtp_sector/mtp_sector_ir.rpt $(HANDOFF)/mtp_sector/mtp_sector_em.rpt

handoff-sector: views-fill-sector fill-sector $(HANDOFF)/mtp_sector/mtp_sector.pins handoff-signoff-sector $(CHECKS_PASSED)
	mkdir -p $(HANDOFF)/mtp_sector
	cp $(SECTOR_FILL_FINAL)/final.gds $(HANDOFF)/mtp_sector/mtp_sector.gds
	cp $(FILL_SECTOR_VIEWS)/mtp_sector.lef $(FILL_SECTOR_VIEWS)/mtp_sector_*.lib $(HANDOFF)/mtp_sector/
	cp $(SECTOR_SPARES_FINAL)/final.v $(HANDOFF)/mtp_sector/mtp_sector.v
	rm -f $(HANDOFF)/mtp_sector/mtp_sector.spef
	cp constraints/mtp_sector.sdc constraints/mtp_sector_shift.sdc constraints/mtp_sector_eco.sdc \
		constraints/mtp_sector_shift_eco.sdc $(HANDOFF)/mtp_sector/
	python3 scripts/check_spares.py list $(SECTOR_SPARES_FINAL)/final.def $(HANDOFF)/mtp_sector/mtp_sector_spares.txt
	$(call handoff_si,mtp_sector,mtp_sector,)
	$(call handoff_tests,mtp_sector,check-scan-sector,$(SECTOR_CHECK_NETLIST))
	$(call handoff_notes,mtp_sector,,$(SECTOR_SPARES_FINAL),$(SECTOR_FILL_FINAL))

.PHONY: handoff handoff-sector handoff-signoff-sector
handoff: handoff-sector

# The top: its pin order and resolved constraints need the sector's abstract and timing models
# beside the kit's views
$(HANDOFF)/halfbeak_mtp/halfbeak_mtp.pins: $(TOP_SPARES_FINAL)/final.def scripts/pin_order.tcl scripts/pin_order_of.tcl
	mkdir -p $(dir $@)
	PIN_EXTRA_LEFS=$(abspath $(SECTOR_SPARES_VIEWS))/mtp_sector.lef $(call pin_order,$(TOP_SPARES_FINAL)/final.odb,$@)

$(HANDOFF)/halfbeak_mtp/halfbeak_mtp_%.spef: $(TOP_SIGNED) fill-rc-top
	mkdir -p $(@D)
	cp $(call fill_spef_of,$(FILL_TOP_RC),$*) $@

$(call handoff_resolved,halfbeak_mtp): $(HANDOFF)/halfbeak_mtp/halfbeak_mtp_%.sdc: $(TOP_SIGNED) \
		scripts/write_resolved_sdc.tcl $(FLOW_LIB_FILES) $(TOP_ECO_SDC) constraints/halfbeak_mtp_shift.sdc \
		constraints/halfbeak_mtp_shift_eco.sdc
	$(call resolved_sdc,$(@D),halfbeak_mtp,$*,$(abspath $(SECTOR_SPARES_VIEWS))/mtp_sector.lef,$(abspath $(SECTOR_SPARES_VIEWS))/mtp_sector)

$(HANDOFF)/halfbeak_mtp/halfbeak_mtp_ir.rpt: $(TOP_SIGNED) scripts/ir_report.py
	python3 scripts/ir_report.py halfbeak_mtp $(BUILD)/signoff/$(TOP_RUN) $(@D)

$(HANDOFF)/halfbeak_mtp/halfbeak_mtp_em.rpt: $(CHECKS_PASSED) scripts/handoff_results.py
	mkdir -p $(@D)
	$(call handoff_em,halfbeak_mtp,check-em-top)

handoff-signoff-top: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/halfbeak_mtp/halfbeak_mtp_$(corner).spef) \
	$(call handoff_resolved,halfbeak_mtp) $(HANDOFF)/halfbeak_mtp/halfbeak_mtp_ir.rpt \
	$(HANDOFF)/halfbeak_mtp/halfbeak_mtp_em.rpt

# The BIST runs on both netlists are run again here, as they take under two minutes, so that their logs stand
# beside the hand-off even where the own checks passed before the run joined them.
handoff-top: fill-top views-spares-top $(HANDOFF)/halfbeak_mtp/halfbeak_mtp.pins handoff-signoff-top \
		$(CHECKS_PASSED) $(SI_KEEPOUT)
	$(MAKE) --no-print-directory check-bist-top
	mkdir -p $(HANDOFF)/halfbeak_mtp
	cp $(TOP_FILL_FINAL)/final.gds $(HANDOFF)/halfbeak_mtp/halfbeak_mtp.gds
	cp $(TOP_SPARES_VIEWS)/halfbeak_mtp.lef $(TOP_SPARES_VIEWS)/halfbeak_mtp_*.lib $(HANDOFF)/halfbeak_mtp/
	cp $(TOP_SPARES_FINAL)/final.v $(HANDOFF)/halfbeak_mtp/halfbeak_mtp.v
	rm -f $(HANDOFF)/halfbeak_mtp/halfbeak_mtp.spef
	cp constraints/halfbeak_mtp.sdc constraints/halfbeak_mtp_shift.sdc constraints/halfbeak_mtp_eco.sdc \
		constraints/halfbeak_mtp_shift_eco.sdc $(HANDOFF)/halfbeak_mtp/
	python3 scripts/check_spares.py list $(TOP_SPARES_FINAL)/final.def $(HANDOFF)/halfbeak_mtp/halfbeak_mtp_spares.txt
	$(call handoff_si,halfbeak_mtp,flat,--top)
	cp $(SI_KEEPOUT) $(HANDOFF)/halfbeak_mtp/halfbeak_mtp_keepout.txt
	$(call handoff_tests,halfbeak_mtp,check-scan-top,$(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST),mtp_sector) \
		--bist-target "make check-bist-top" --bist-logs $(foreach run,$(BIST_TOP_RUNS),$(call bist_top_log,$(run)))
	$(call handoff_notes,halfbeak_mtp,--top,$(TOP_SPARES_FINAL),$(TOP_FILL_FINAL))

.PHONY: handoff-top handoff-signoff-top
handoff: handoff-top
