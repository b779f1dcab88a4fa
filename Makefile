# Halfbeak-MTP build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
export THREADS ?= 4

# IHP SG13G2 views
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist
export SYNTH_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
export SDC_HELPER_DIR := /opt/signoff
export FLOW_LIB := $(CURDIR)/flow/lib

# Content stamps
# $(call stamp,FILE,INPUTS) rewrites FILE only when the sums of INPUTS change, so a stage that depends
# on it is redone when an input's content changes and never for a date alone.
stamp = mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE all help ci ci-function ci-early signoff
FORCE:

include tools/tools.mk
include flow/mtp_sector.mk
-include flow/halfbeak_mtp.mk
-include flow/eco.mk
-include flow/spares.mk
-include flow/fill.mk
-include flow/fill_timing.mk
-include tests/tests.mk
-include scripts/checks.mk
-include scripts/antenna.mk
-include scripts/drc_flat.mk
-include flow/xtalk.mk
-include scripts/glitch.mk
-include scripts/signal_em.mk
-include scripts/immunity.mk
include flow/handoff.mk
-include flow/probes.mk

# Both levels to GDS and their hand-off views
all: handoff

help:
	@echo "make ci        what CI runs: benches, mutants, the sector through global placement, equivalence, early sign-off"
	@echo "make signoff   both levels from a clean checkout to GDS, the ECO of release 1.1, the spare cells of release 1.2 and the fill of release 1.3, the sign-off command on each, then the own checks"
	@echo "make density   the kit's density rules on both levels' filled GDS, apart from the release runs"
	@echo "make tool-probes  sign-off on copies of the release 1.3 configurations, probing its two tool: items"
	@echo "stages: synth-sector place-sector cts-sector route-sector final-sector views-sector synth-top place-top"

# CI
ci-function:
	signoff run signoff/mtp_sector.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_mtp_sector
	signoff run signoff/halfbeak_mtp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_halfbeak_mtp

ci-early: $(SECTOR_LAYOUT)/3_3_place.def views-sector $(TOP_NETLIST)
	signoff run signoff/mtp_sector.toml --early $(SECTOR_LAYOUT)/3_3_place.def --out $(BUILD)/signoff/early_mtp_sector
	signoff run signoff/halfbeak_mtp.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/early_halfbeak_mtp

# Each step runs even after one fails, and the last line counts them
CI_STEPS := ci-function test-sorter test-random-start test-interface test-interface-bad ci-flow ci-early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "CI step failed: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off of what release 1.3 ships: both levels with their fill on the release 1.2 layouts, the
# sector first, then the own checks, which read what the runs write. The GDS of releases 1.1 and 1.2
# are built as well, to be compared with the released ones, and the sector's views of both, which
# the top's ECO rounds and spare stage read.
signoff: $(SECTOR_SIGNED) $(TOP_SIGNED)
	$(MAKE) checks
	touch $(CHECKS_PASSED)

$(CHECKS_PASSED): $(SECTOR_SIGNED) $(TOP_SIGNED)
	$(MAKE) checks
	touch $@

# A run takes up to 45 minutes, so it is redone only where a file that it judges has changed. Each
# run's inputs stamp holds the sums of the files that its report.json lists and of its
# configuration. The run's recipe first asks whether the last report still covers them all, and
# afterwards writes the stamp from the sums that the report recorded.
signoff_inputs = python3 scripts/signoff_inputs.py $(1) $(BUILD)/signoff/$(1)
SECTOR_RUN ?= mtp_sector_fill
TOP_RUN ?= halfbeak_mtp_fill

$(BUILD)/signoff/$(SECTOR_RUN).inputs: FORCE eco-sector views-eco-sector spares-sector views-spares-sector fill-sector \
		views-fill-sector
	@$(call signoff_inputs,$(SECTOR_RUN)) --stamp $@

$(SECTOR_SIGNED): $(BUILD)/signoff/$(SECTOR_RUN).inputs
	$(call signoff_inputs,$(SECTOR_RUN)) --covered || signoff run signoff/$(SECTOR_RUN).toml --out $(BUILD)/signoff/$(SECTOR_RUN)
	$(call signoff_inputs,$(SECTOR_RUN)) --stamp $< --recorded
	touch $@

$(BUILD)/signoff/$(TOP_RUN).inputs: FORCE eco-top spares-top fill-top $(SECTOR_SIGNED)
	@$(call signoff_inputs,$(TOP_RUN)) --stamp $@

$(TOP_SIGNED): $(BUILD)/signoff/$(TOP_RUN).inputs $(SECTOR_SIGNED)
	$(call signoff_inputs,$(TOP_RUN)) --covered || signoff run signoff/$(TOP_RUN).toml --out $(BUILD)/signoff/$(TOP_RUN)
	$(call signoff_inputs,$(TOP_RUN)) --stamp $< --recorded
	touch $@

# The kit's density rules on the filled GDS of release 1.3, apart from the release configurations,
# since the sector's global Activ and TopMetal2 and some of the top's rules stay below their minimums
# (doc/integration.rst, Density and fill)
density: fill-sector fill-top views-fill-sector
	signoff run signoff/mtp_sector_density.toml -D stage=fill --only drc --out $(BUILD)/signoff/mtp_sector_density_fill
	signoff run signoff/halfbeak_mtp_density.toml -D stage=fill --only drc --out $(BUILD)/signoff/halfbeak_mtp_density_fill
.PHONY: density
