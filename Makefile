# Halfbeak-MTP build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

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

.PHONY: FORCE help ci ci-signoff
FORCE:

include tools/tools.mk
include flow/mtp_sector.mk
-include flow/halfbeak_mtp.mk
-include tests/tests.mk

help:
	@echo "targets: synth-sector floorplan-sector place-sector views-sector ci-flow ci"

ci-signoff:
	signoff run signoff/mtp_sector.toml --only lock,design,bench
	signoff run signoff/halfbeak_mtp.toml --only lock,design,bench

ci: ci-signoff ci-flow
