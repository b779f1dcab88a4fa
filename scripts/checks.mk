# The project's own sign-off checks: scan shift, four-state reset, flat timing and EM

-include tools/checks.mk

CHECKS := $(BUILD)/checks
SIGNOFF_DIR := $(BUILD)/signoff
SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C
SECTOR_PLACED_DB ?= $(BUILD)/mtp_sector/layout/3_3_place.odb
TOP_PLACED_DB ?= $(BUILD)/halfbeak_mtp/layout/3_3_place.odb

# Each level's signed-off netlist and parasitics once sign-off has run, else its placed netlist with
# parasitics estimated from placement
level_final = $(wildcard $(SIGNOFF_DIR)/$(1)/layout/final.v)
level_netlist = $(or $(call level_final,$(1)),$(CHECKS)/$(1)/placed.v)
level_spef = $(if $(call level_final,$(1)),$(SIGNOFF_DIR)/$(1)/parasitics/$(2).spef,$(CHECKS)/$(1)/placed.spef)
SECTOR_CHECK_NETLIST = $(call level_netlist,mtp_sector)
TOP_CHECK_NETLIST = $(call level_netlist,halfbeak_mtp)

# The databases are read as they stand and never rebuilt from here
$(CHECKS)/mtp_sector/placed.v $(CHECKS)/mtp_sector/placed.spef &: FORCE
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $(SECTOR_PLACED_DB)) NETLIST_OUT=$(abspath $(@D))/placed.v NETLIST_SPEF=$(abspath $(@D))/placed.spef \
		$(call layout,scripts/write_layout_netlist.tcl,$(@D)/placed.log)

$(CHECKS)/halfbeak_mtp/placed.v $(CHECKS)/halfbeak_mtp/placed.spef &: FORCE
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $(TOP_PLACED_DB)) NETLIST_OUT=$(abspath $(@D))/placed.v NETLIST_SPEF=$(abspath $(@D))/placed.spef \
		$(call layout,scripts/write_layout_netlist.tcl,$(@D)/placed.log)

# Cell models
# Flops modelled from Liberty take their data with nonblocking assignments, so a bit is never lost
# behind a clock buffer. Liberty leaves out the clock gate, which has a model of its own.
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LIBERTY_CELL_MODELS := $(CHECKS)/liberty_cells.v tests/cases/sg13g2_slgcp_1.v

$(CHECKS)/liberty_cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(firstword $(SYNTH_LIBS)); write_verilog -noattr $@"

# Scan shift through every chain
# $(call scan_shift,LEVEL,NETLISTS)
define scan_shift
mkdir -p $(CHECKS)/$(1)
python3 tests/scan/scan_bench.py --top $(1) --bench $(CHECKS)/$(1)/scan_shift_tb.sv $(2) > $(CHECKS)/$(1)/scan_chains.txt
$(call check_simulate,scan_shift_tb,$(CHECKS)/$(1)/scan_shift_tb.sv $(2) $(LIBERTY_CELL_MODELS) $(SRAM_MODELS),$(CHECKS)/$(1)/scan_shift.log) \
	|| { tail -30 $(CHECKS)/$(1)/scan_shift.log; exit 1; }
grep "^chain" $(CHECKS)/$(1)/scan_shift.log
grep -q "SCAN SHIFT DONE" $(CHECKS)/$(1)/scan_shift.log
endef

check-scan-sector: $(SECTOR_CHECK_NETLIST) $(LIBERTY_CELL_MODELS) tests/scan/scan_bench.py
	$(call scan_shift,mtp_sector,$(SECTOR_CHECK_NETLIST))

check-scan-top: $(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST) $(LIBERTY_CELL_MODELS) tests/scan/scan_bench.py
	$(call scan_shift,halfbeak_mtp,$(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST))

# Control outputs known after reset, four-state from an unknown start
# $(call reset_x,LEVEL,NETLISTS)
define reset_x
mkdir -p $(CHECKS)/$(1)
$(call check_simulate,$(1)_reset_x_tb,tests/reset_x/$(1)_reset_x_tb.sv $(2) $(KIT_CELL_MODELS) $(SRAM_MODELS),$(CHECKS)/$(1)/reset_x.log) \
	|| { tail -30 $(CHECKS)/$(1)/reset_x.log; exit 1; }
grep "control outputs unknown in 0 cycles" $(CHECKS)/$(1)/reset_x.log
endef

check-reset-x-sector: $(SECTOR_CHECK_NETLIST)
	$(call reset_x,mtp_sector,$(SECTOR_CHECK_NETLIST))

check-reset-x-top: $(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST)
	$(call reset_x,halfbeak_mtp,$(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST))

# Flat timing of both levels in every mode
# $(call flat_timing,MODE,SDC)
define flat_timing
mkdir -p $(CHECKS)/flat
rm -f $(CHECKS)/flat/$(1).rpt*
FLAT_MODE=$(1) FLAT_SDC=$(2) FLAT_REPORT=$(CHECKS)/flat/$(1).rpt \
	FLAT_NETLISTS="$(SECTOR_CHECK_NETLIST) $(TOP_CHECK_NETLIST)" FLAT_PROPAGATED=$(if $(call level_final,halfbeak_mtp),1,0) \
	FLAT_SPEF_SLOW="$(call level_spef,halfbeak_mtp,$(SLOW_CORNER)) $(call level_spef,mtp_sector,$(SLOW_CORNER))" \
	FLAT_SPEF_FAST="$(call level_spef,halfbeak_mtp,$(FAST_CORNER)) $(call level_spef,mtp_sector,$(FAST_CORNER))" \
	$(call layout,scripts/flat_timing.tcl,$(CHECKS)/flat/$(1).log) || status=1; \
	cat $(CHECKS)/flat/$(1).rpt; exit $${status:-0}
endef

check-flat-timing-func: $(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST)
	$(call flat_timing,func,constraints/halfbeak_mtp.sdc)

check-flat-timing-shift: $(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST)
	$(call flat_timing,shift,constraints/halfbeak_mtp_shift.sdc)

# EM of each level's supply grid from sign-off's current files
# $(call em,LEVEL,DEF,CURRENTS,EXTRA_LEFS)
define em
mkdir -p $(CHECKS)/$(1)
rm -f $(CHECKS)/$(1)/em.rpt
EM_DEF=$(2) EM_CURRENTS="$(3)" EM_LEFS="$(4)" EM_REPORT=$(CHECKS)/$(1)/em.rpt \
	$(call layout,scripts/check_em.tcl,$(CHECKS)/$(1)/em.log) || status=1; \
	cat $(CHECKS)/$(1)/em.rpt 2>/dev/null || grep -h "Error" $(CHECKS)/$(1)/em.log; exit $${status:-0}
endef

SECTOR_EM_DEF = $(SIGNOFF_DIR)/mtp_sector/layout/final.def
SECTOR_EM_CURRENTS = $(SIGNOFF_DIR)/mtp_sector/ir/*.current.csv
TOP_EM_DEF = $(SIGNOFF_DIR)/halfbeak_mtp/layout/final.def
TOP_EM_CURRENTS = $(SIGNOFF_DIR)/halfbeak_mtp/ir/*.current.csv

check-em-sector:
	$(call em,mtp_sector,$(SECTOR_EM_DEF),$(SECTOR_EM_CURRENTS))

check-em-top:
	$(call em,halfbeak_mtp,$(TOP_EM_DEF),$(TOP_EM_CURRENTS),$(abspath $(BUILD)/mtp_sector/views/mtp_sector.lef))

# Every check goes on after a failure, and the target fails if any did
CHECKS_MAKE = $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l scripts/checks.mk Makefile),,-f scripts/checks.mk)
CHECK_TARGETS := check-scan-sector check-scan-top check-reset-x-sector check-reset-x-top check-flat-timing-func \
	check-flat-timing-shift check-em-sector check-em-top

checks:
	status=0; for target in $(CHECK_TARGETS); do $(CHECKS_MAKE) $$target || { echo "FAILED $$target"; status=1; }; done; \
	exit $$status

# Each check on its bad input, which it must fail
checks-bad-inputs: $(CHECKS)/mtp_sector/placed.v $(LIBERTY_CELL_MODELS)
	mkdir -p $(CHECKS)/bad
	awk '!done && /sg13g2_sdfrbp/ { flop = 1 } flop && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); flop = 0; done = 1 } 1' \
		$(CHECKS)/mtp_sector/placed.v > $(CHECKS)/bad/scan_enable_cut.v
	! $(CHECKS_MAKE) check-scan-sector SECTOR_CHECK_NETLIST=$(CHECKS)/bad/scan_enable_cut.v CHECKS=$(CHECKS)/bad
	sed '/\.Q(cand_valid)/,/\.D(/{s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/;s/\.D([^)]*)/.D(cand_valid)/}' \
		$(CHECKS)/mtp_sector/placed.v > $(CHECKS)/bad/valid_reset_lost.v
	! $(CHECKS_MAKE) check-reset-x-sector SECTOR_CHECK_NETLIST=$(CHECKS)/bad/valid_reset_lost.v CHECKS=$(CHECKS)/bad
	! $(CHECKS_MAKE) check-em-sector SIGNOFF_DIR=$(CHECKS)/bad/no_signoff CHECKS=$(CHECKS)/bad
	! $(CHECKS_MAKE) check-em-sector CHECKS=$(CHECKS)/bad \
		SECTOR_EM_DEF=tests/cases/em_over.def SECTOR_EM_CURRENTS=tests/cases/em_over.current.csv
	@echo "every check failed on its bad input"

.PHONY: checks checks-bad-inputs $(CHECK_TARGETS)
