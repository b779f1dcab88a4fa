# The project's own sign-off checks: scan shift, four-state reset, flat timing, EM, clock slew and BIST at the top

-include tools/checks.mk

CHECKS := $(BUILD)/checks
SIGNOFF_DIR := $(BUILD)/signoff
SLOW_CORNER := slow_1p08V_125C
TYPICAL_CORNER := typ_1p20V_25C
FAST_CORNER := fast_1p32V_m40C

# Sign-off run of each level whose layout is checked, by the name of its run folder
SECTOR_RUN ?= mtp_sector_fill
TOP_RUN ?= halfbeak_mtp_fill

# Newest layout database of a run's build folder, from placement on
LAYOUT_STAGES := 3_3_place 4_1_cts 5_1_grt 5_3_route 5_4_eco 6_1_eco 6_2_eco 6_3_eco 6_4_eco 6_5_eco 6_6_eco 6_7_eco
level_database = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(1)/layout/$(stage).odb)) \
	/dev/null 2>/dev/null | grep -v /dev/null))

# Netlist and parasitics (SPEF by corner) of a run: as signed off, else as the final stage of the
# build folder of the same name wrote them (one SPEF for both corners), else from that folder's newest
# database with parasitics estimated from placement
level_signed = $(wildcard $(SIGNOFF_DIR)/$(1)/layout/final.v)
level_finished = $(wildcard $(BUILD)/$(1)/final/final.v)
level_netlist = $(or $(call level_signed,$(1)),$(call level_finished,$(1)),$(CHECKS)/$(1)/layout.v)
level_spef = $(if $(call level_signed,$(1)),$(SIGNOFF_DIR)/$(1)/parasitics/$(2).spef,$(if \
	$(call level_finished,$(1)),$(BUILD)/$(1)/final/final.spef,$(CHECKS)/$(1)/layout.spef))
level_clock_tree = $(if $(or $(call level_signed,$(1)),$(call level_finished,$(1)),$(filter-out \
	%/3_3_place.odb,$(call level_database,$(1)))),1,0)
SECTOR_CHECK_NETLIST = $(call level_netlist,$(SECTOR_RUN))
TOP_CHECK_NETLIST = $(call level_netlist,$(TOP_RUN))

# The sector's abstract and timing views under the top
SECTOR_CHECK_VIEWS ?= $(BUILD)/$(SECTOR_RUN)/views

# Constraints of each level and mode: the release's, then the ECO's, read in this order
SECTOR_SDC_FUNC ?= constraints/mtp_sector.sdc constraints/mtp_sector_eco.sdc
SECTOR_SDC_SHIFT ?= constraints/mtp_sector_shift.sdc constraints/mtp_sector_shift_eco.sdc
TOP_SDC_FUNC ?= constraints/halfbeak_mtp.sdc constraints/halfbeak_mtp_eco.sdc
TOP_SDC_SHIFT ?= constraints/halfbeak_mtp_shift.sdc constraints/halfbeak_mtp_shift_eco.sdc

# The databases are read as they stand and never rebuilt from here. The stamp holds the database's
# name and sum, so a new stage or a rerun of one is written out again. Its scratch file is named by
# process, because checks of both levels may run at once.
$(CHECKS)/%/layout.md5: FORCE
	@test -n "$(call level_database,$*)" || { echo "no layout database of $*"; exit 1; }
	@mkdir -p $(@D) && md5sum $(call level_database,$*) > $@.$$$$ && \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PRECIOUS: $(CHECKS)/%/layout.md5
$(CHECKS)/%/layout.v $(CHECKS)/%/layout.spef: $(CHECKS)/%/layout.md5
	NETLIST_DB=$(abspath $(call level_database,$*)) NETLIST_OUT=$(abspath $(@D))/layout.v \
		NETLIST_SPEF=$(abspath $(@D))/layout.spef $(call layout,scripts/write_layout_netlist.tcl,$(@D)/layout.log)

# Cell models
# Flops modelled from Liberty take their data with nonblocking assignments, so a bit is never lost
# behind a clock buffer. Liberty leaves out the clock gate, which has a model of its own.
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LIBERTY_CELL_MODELS := $(CHECKS)/liberty_cells.v tests/cases/sg13g2_slgcp_1.v

$(CHECKS)/liberty_cells.v: tools/checks.mk
	mkdir -p $(@D)
	$(call write_cell_models,$(firstword $(SYNTH_LIBS)),$@,$(CHECKS)/liberty_cells.log) || { cat $(CHECKS)/liberty_cells.log; exit 1; }

# Scan shift through every chain
# $(call scan_shift,LEVEL,NETLISTS)
define scan_shift
mkdir -p $(CHECKS)/$(1)
python3 tests/scan/scan_bench.py --top $(1) --bench $(CHECKS)/$(1)/scan_shift_tb.sv --flops $(CHECKS)/$(1)/scan_flops.txt \
	$(2) > $(CHECKS)/$(1)/scan_chains.txt
$(call check_simulate,scan_shift_tb,$(CHECKS)/$(1)/scan_shift_tb.sv $(2) $(LIBERTY_CELL_MODELS) $(SRAM_MODELS),$(CHECKS)/$(1)/scan_shift.log) \
	|| { tail -30 $(CHECKS)/$(1)/scan_shift.log; exit 1; }
grep "^chain" $(CHECKS)/$(1)/scan_shift.log
grep -q "SCAN SHIFT DONE" $(CHECKS)/$(1)/scan_shift.log
endef

check-scan-sector: $(SECTOR_CHECK_NETLIST) $(LIBERTY_CELL_MODELS) tests/scan/scan_bench.py
	$(call scan_shift,mtp_sector,$(SECTOR_CHECK_NETLIST))

check-scan-top: $(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST) $(LIBERTY_CELL_MODELS) tests/scan/scan_bench.py
	$(call scan_shift,halfbeak_mtp,$(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST))

# BIST of every sector through the top bench, with the sector netlists under the top's
# The bench's own SRAM model holds the faults. It stops at a clock edge with the access enables
# unknown, which a four-state run has before reset, so the design runs in two states. It starts from
# all ones and from three random states, as in sign-off's netlist runs.
BIST_TOP_FILES = model/mtp_model_pkg.sv tb/halfbeak_mtp_tb.sv $(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST) \
	$(LIBERTY_CELL_MODELS) tb/sram_model.sv
BIST_TOP_RUNS ?= coeff fault_stuck fault_alias
BIST_TOP_STARTS ?= ones seed1 seed2 seed3
BIST_TOP_TIMEOUT ?= 900
BIST_STUCK_BIT ?= u_sector1*g_bank[3]:511:31:0
BIST_ALIAS ?= g_bank[1]:0:511
bist_top_plusargs.coeff = +period_ns=8.316 +test=bist_coeff
bist_top_plusargs.fault_stuck = +period_ns=8.316 +test=bist_fault '+sram_fault=$(BIST_STUCK_BIT)'
bist_top_plusargs.fault_alias = +period_ns=8.316 +test=bist_fault '+sram_alias=$(BIST_ALIAS)'

# $(call bist_top_log,RUN[,START]): the log of one start, or of every start
bist_top_log = $(foreach start,$(or $(2),$(BIST_TOP_STARTS)),$(CHECKS)/halfbeak_mtp/bist_$(1)_$(start).log)

# $(call bist_top_run,RUN,START)
define bist_top_run
start=$$(date +%s); timeout $(BIST_TOP_TIMEOUT) $(call check_simulate_start,halfbeak_mtp_tb,halfbeak_mtp,$(2),$(BIST_TOP_FILES),$(bist_top_plusargs.$(1)),$(call bist_top_log,$(1),$(2))) \
	|| echo "bist_$(1) from $(2): simulator exit $$?" >> $(call bist_top_log,$(1),$(2)); \
	echo "bist_$(1) from $(2): $$(($$(date +%s) - start)) s"; \
	grep -i "stuck at\|also land\|BENCH\|error\|fatal\|exit" $(call bist_top_log,$(1),$(2)); \
	test "$$(tail -n 1 $(call bist_top_log,$(1),$(2)))" = "BENCH PASS" && ! grep -qi "error\|fatal\|BENCH FAIL" $(call bist_top_log,$(1),$(2)) \
	|| { echo "FAILED bist_$(1) from $(2)"; status=1; };
endef

check-bist-top: $(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST) $(LIBERTY_CELL_MODELS)
	$(if $(value check_simulate_start),,$(error check_simulate_start is not defined in tools/checks.mk))
	$(if $(strip $(BIST_TOP_RUNS)),,$(error BIST_TOP_RUNS names no run))
	$(if $(strip $(BIST_TOP_STARTS)),,$(error BIST_TOP_STARTS names no start))
	$(foreach run,$(BIST_TOP_RUNS),$(if $(bist_top_plusargs.$(run)),,$(error no BIST run named $(run))))
	mkdir -p $(CHECKS)/halfbeak_mtp
	rm -f $(CHECKS)/halfbeak_mtp/bist_*.log
	status=0; $(foreach run,$(BIST_TOP_RUNS),$(foreach start,$(BIST_TOP_STARTS),$(call bist_top_run,$(run),$(start)))) \
	exit $$status

.PHONY: check-bist-top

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
# $(call flat_timing,MODE,SDC_FILES,SETUP_MIN,HOLD_MIN), with the least setup slack at slow and hold
# slack at fast in ns
define flat_timing
mkdir -p $(CHECKS)/flat
rm -f $(CHECKS)/flat/$(1).rpt*
FLAT_MODE=$(1) FLAT_SDC="$(2)" FLAT_SETUP_MIN=$(3) FLAT_HOLD_MIN=$(4) FLAT_REPORT=$(CHECKS)/flat/$(1).rpt \
	FLAT_NETLISTS="$(SECTOR_CHECK_NETLIST) $(TOP_CHECK_NETLIST)" FLAT_PROPAGATED=$(call level_clock_tree,$(TOP_RUN)) \
	FLAT_SPEF_SLOW="$(call level_spef,$(TOP_RUN),$(SLOW_CORNER)) $(SECTOR_SPEF_SLOW)" \
	FLAT_SPEF_FAST="$(call level_spef,$(TOP_RUN),$(FAST_CORNER)) $(SECTOR_SPEF_FAST)" \
	$(call layout,scripts/flat_timing.tcl,$(CHECKS)/flat/$(1).log) || status=1; \
	cat $(CHECKS)/flat/$(1).rpt 2>/dev/null || grep -h "Error" $(CHECKS)/flat/$(1).log; exit $${status:-0}
endef

SECTOR_SPEF_SLOW ?= $(call level_spef,$(SECTOR_RUN),$(SLOW_CORNER))
SECTOR_SPEF_FAST ?= $(call level_spef,$(SECTOR_RUN),$(FAST_CORNER))
FLAT_SDC_FUNC ?= $(TOP_SDC_FUNC)
FLAT_SDC_SHIFT ?= $(TOP_SDC_SHIFT)

# Least slack of the functional mode in ns, setup at slow and hold at fast. Scan shift only has to
# be met.
FLAT_SETUP_MIN ?= 0.80
FLAT_HOLD_MIN ?= 0.0186

check-flat-timing-func: $(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST)
	$(call flat_timing,func,$(FLAT_SDC_FUNC),$(FLAT_SETUP_MIN),$(FLAT_HOLD_MIN))

check-flat-timing-shift: $(TOP_CHECK_NETLIST) $(SECTOR_CHECK_NETLIST)
	$(call flat_timing,shift,$(FLAT_SDC_SHIFT),0,0)

# EM of each level's supply grid from sign-off's current files
# $(call em,LEVEL,DEF,CURRENTS,EXTRA_LEFS,MAX_PCT)
define em
mkdir -p $(CHECKS)/$(1)
rm -f $(CHECKS)/$(1)/em.rpt
EM_DEF=$(2) EM_CURRENTS="$(3)" EM_LEFS="$(4)" EM_MAX_PCT=$(5) EM_REPORT=$(CHECKS)/$(1)/em.rpt \
	$(call layout,scripts/check_em.tcl,$(CHECKS)/$(1)/em.log) || status=1; \
	cat $(CHECKS)/$(1)/em.rpt 2>/dev/null || grep -h "Error" $(CHECKS)/$(1)/em.log; exit $${status:-0}
endef

SECTOR_EM_DEF = $(SIGNOFF_DIR)/$(SECTOR_RUN)/layout/final.def
SECTOR_EM_CURRENTS = $(SIGNOFF_DIR)/$(SECTOR_RUN)/ir/*.current.csv
TOP_EM_DEF = $(SIGNOFF_DIR)/$(TOP_RUN)/layout/final.def
TOP_EM_CURRENTS = $(SIGNOFF_DIR)/$(TOP_RUN)/ir/*.current.csv

# Highest use of the derated limit, in percent, where release 1.0 had 45% in the sector and 99% at
# the top
EM_SECTOR_MAX_PCT ?= 100
EM_TOP_MAX_PCT ?= 80

check-em-sector:
	$(call em,mtp_sector,$(SECTOR_EM_DEF),$(SECTOR_EM_CURRENTS),,$(EM_SECTOR_MAX_PCT))

check-em-top:
	$(call em,halfbeak_mtp,$(TOP_EM_DEF),$(TOP_EM_CURRENTS),$(abspath $(SECTOR_CHECK_VIEWS)/mtp_sector.lef),$(EM_TOP_MAX_PCT))

# Clock-path slew at every pin of each level's clock network, each corner and mode in a session of
# its own, because the constraints pick their limit by the corner that is loaded
# $(call clock_slew,LEVEL,RUN,NETLIST,EXTRA_LIBS,SDC_PREFIX), where EXTRA_LIBS name the corner as CORNER
# and SDC_PREFIX_SDC_FUNC and SDC_PREFIX_SDC_SHIFT list the constraints of each mode
CLOCK_SLEW_CORNERS := slow:$(SLOW_CORNER) typ:$(TYPICAL_CORNER) fast:$(FAST_CORNER)
CLOCK_SLEW_MODES := func:FUNC shift:SHIFT
define clock_slew
mkdir -p $(CHECKS)/$(1)
rm -f $(CHECKS)/$(1)/clock_slew_*
status=0; $(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES),$(call clock_slew_run,$(1),$(2),$(3),$(4),$(subst :, ,$(corner)),$(firstword $(subst :, ,$(mode))),$($(5)_SDC_$(lastword $(subst :, ,$(mode))))))) \
	grep -h "^$(1)\|^constraints\|^clock-path\|^clock network\|^pins over\|^worst\|^OVER" $(CHECKS)/$(1)/clock_slew_*.rpt; exit $$status
endef

# $(call clock_slew_run,LEVEL,RUN,NETLIST,EXTRA_LIBS,CORNER SPEF_CORNER,MODE,SDC_FILES)
clock_slew_stem = $(CHECKS)/$(1)/clock_slew_$(6)_$(firstword $(5))
clock_slew_run = CLOCK_SLEW_LEVEL=$(1) CLOCK_SLEW_CORNER=$(firstword $(5)) CLOCK_SLEW_MODE=$(6) \
	CLOCK_SLEW_NETLIST=$(3) CLOCK_SLEW_SPEF=$(call level_spef,$(2),$(word 2,$(5))) \
	CLOCK_SLEW_SDC="$(7)" CLOCK_SLEW_LIBS="$(subst CORNER,$(firstword $(5)),$(4))" \
	CLOCK_SLEW_REPORT=$(clock_slew_stem).rpt $(call layout,scripts/check_clock_slew.tcl,$(clock_slew_stem).log) \
	|| { status=1; grep -h "Error" $(clock_slew_stem).log; };

check-clock-slew-sector: $(SECTOR_CHECK_NETLIST)
	$(call clock_slew,mtp_sector,$(SECTOR_RUN),$(SECTOR_CHECK_NETLIST),,SECTOR)

check-clock-slew-top: $(TOP_CHECK_NETLIST)
	$(call clock_slew,halfbeak_mtp,$(TOP_RUN),$(TOP_CHECK_NETLIST),$(abspath $(SECTOR_CHECK_VIEWS)/mtp_sector_CORNER.lib),TOP)

# The worst clock-path slew of each corner against that of release 1.0, from the reports that the
# checks above wrote (make checks runs them first); release 1.0's figures are those of its own
# clock slew check on the runs sector_signoff_7 and top_signoff_8
CLOCK_SLEW_RELEASE_SECTOR ?= slow=0.1662 typ=0.1154 fast=0.0945
CLOCK_SLEW_RELEASE_TOP ?= slow=0.1778 typ=0.1221 fast=0.0977

check-clock-slew-release-sector:
	python3 scripts/check_clock_slew_release.py mtp_sector $(CHECKS)/mtp_sector $(CLOCK_SLEW_RELEASE_SECTOR)

check-clock-slew-release-top:
	python3 scripts/check_clock_slew_release.py halfbeak_mtp $(CHECKS)/halfbeak_mtp $(CLOCK_SLEW_RELEASE_TOP)

# The same against release 1.1, whose clock nets the spare stage does not route again. Its figures
# stand to 0.1 ps in the release record, so each bound is the figure with half of that added.
CLOCK_SLEW_ECO_SECTOR ?= slow=0.16785 typ=0.11525 fast=0.09535
CLOCK_SLEW_ECO_TOP ?= slow=0.17875 typ=0.12385 fast=0.09905

check-clock-slew-eco-sector:
	python3 scripts/check_clock_slew_release.py mtp_sector $(CHECKS)/mtp_sector $(CLOCK_SLEW_ECO_SECTOR)

check-clock-slew-eco-top:
	python3 scripts/check_clock_slew_release.py halfbeak_mtp $(CHECKS)/halfbeak_mtp $(CLOCK_SLEW_ECO_TOP)

# Spare cells of each level's final layout: the mix of every cluster, the tie nets, and the distance
# from every logic cell to the centre of its nearest cluster. The design target reads both levels and
# counts the sector once for each of its instances in the top. Each level also writes its spare list.
SPARE_MIX ?= inv:sg13g2_inv_1:2 nand2:sg13g2_nand2_1:1 nor2:sg13g2_nor2_1:1 mux2:sg13g2_mux2_1:1 \
	xor2:sg13g2_xor2_1:1 aoi21:sg13g2_a21oi_1:1 oai21:sg13g2_o21ai_1:1 buf:sg13g2_buf_2:1 dff:sg13g2_sdfrbpq_1:2
SPARE_CLUSTERS_SECTOR ?= 22
SPARE_CLUSTERS_TOP ?= 40
SPARE_BOUND_UM ?= 230
SECTOR_SPARE_DEF = $(SIGNOFF_DIR)/$(SECTOR_RUN)/layout/final.def
TOP_SPARE_DEF = $(SIGNOFF_DIR)/$(TOP_RUN)/layout/final.def
# The top's clock pin buffers stand with the trunk in the centre channel, which holds no spare
SPARE_UNCOUNTED ?= clk_pin* reg_clk_pin*
spare_check = python3 scripts/check_spares.py check --mix "$(SPARE_MIX)" --bound $(SPARE_BOUND_UM) \
	$(if $(SPARE_UNCOUNTED),--uncounted $(foreach glob,$(SPARE_UNCOUNTED),'$(glob)'))

# $(call spares,LEVEL,DEF,CLUSTERS)
define spares
mkdir -p $(CHECKS)/$(1)
$(spare_check) --level $(2) $(3) --report $(CHECKS)/$(1)/spares.rpt || status=1; \
	python3 scripts/check_spares.py list $(2) $(CHECKS)/$(1)/spare_cells.txt || status=1; exit $${status:-0}
endef

check-spares-sector:
	$(call spares,mtp_sector,$(SECTOR_SPARE_DEF),$(SPARE_CLUSTERS_SECTOR))

check-spares-top:
	$(call spares,halfbeak_mtp,$(TOP_SPARE_DEF),$(SPARE_CLUSTERS_TOP))

check-spares-design:
	mkdir -p $(CHECKS)/halfbeak_mtp
	$(spare_check) --level $(SECTOR_SPARE_DEF) $(SPARE_CLUSTERS_SECTOR) --level $(TOP_SPARE_DEF) $(SPARE_CLUSTERS_TOP) \
		--report $(CHECKS)/halfbeak_mtp/spares_design.rpt

# Every check goes on after a failure, and the target fails if any did
CHECKS_MAKE = $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l scripts/checks.mk Makefile),,-f scripts/checks.mk)
CHECK_TARGETS := check-scan-sector check-scan-top check-reset-x-sector check-reset-x-top check-flat-timing-func \
	check-flat-timing-shift check-em-sector check-em-top check-clock-slew-sector check-clock-slew-top \
	check-clock-slew-release-sector check-clock-slew-release-top check-clock-slew-eco-sector check-clock-slew-eco-top \
	check-bist-top
CHECK_TARGETS += check-spares-sector check-spares-top check-spares-design

# Release 1.3 against release 1.2: the same database files, and a GDS that differs by fill alone
FILL_DATABASE_FILES := final.def final.v
# $(call fill_database,LEVEL,BEFORE_FINAL,AFTER_FINAL)
fill_database = mkdir -p $(CHECKS)/$(1) && $(PYTHON_EXE) scripts/check_fill_database.py --level $(1) \
	$(foreach file,$(FILL_DATABASE_FILES),--database $(2)/$(file) $(3)/$(file)) --gds $(2)/final.gds $(3)/final.gds \
	> $(CHECKS)/$(1)/fill_database.rpt; status=$$?; cat $(CHECKS)/$(1)/fill_database.rpt; exit $$status

FILL_DATABASE_SECTOR ?= $(BUILD)/mtp_sector_fill/final
check-fill-database-sector:
	$(call fill_database,mtp_sector,$(BUILD)/mtp_sector_spares/final,$(FILL_DATABASE_SECTOR))

check-fill-database-top:
	$(call fill_database,halfbeak_mtp,$(BUILD)/halfbeak_mtp_spares/final,$(BUILD)/halfbeak_mtp_fill/final)

CHECK_TARGETS += check-fill-database-sector check-fill-database-top

# Timing, slew and power with the fill, on an extraction of its own (flow/fill_timing.mk)
CHECK_TARGETS += check-fill-timing-sector check-fill-timing-top check-fill-timing-flat check-fill-power-sector \
	check-fill-power-top

# Release 1.4: crosstalk delay of the sector and of the flat top, with the bound and the narrower
# analysis by switching windows (flow/xtalk.mk), glitch noise, the receivers' immunity, and the
# signal and clock wires' EM
CHECK_TARGETS += check-xtalk-bound-sector check-xtalk-bound-flat check-xtalk-windows-sector check-xtalk-windows-flat \
	check-glitch-sector check-glitch-top check-immunity check-signal-em-sector check-signal-em-top

# A check that fails and has a row of its own in signoff/pending is open, not failed, as sign-off
# treats its own listed items; a listed check that passes fails, since its row must go.
PENDING := signoff/pending
checks:
	status=0; for target in $(CHECK_TARGETS); do \
	    listed=$$(grep -c "^$$target[[:space:]]" $(PENDING) || true); \
	    if $(CHECKS_MAKE) $$target; then \
	        if [ "$$listed" != 0 ]; then echo "FAILED $$target: it passes, so its row in $(PENDING) must go"; status=1; fi; \
	    elif [ "$$listed" != 0 ]; then echo "OPEN $$target: listed in $(PENDING)"; \
	    else echo "FAILED $$target"; status=1; fi; \
	done; \
	exit $$status

# Each check on its bad input, which it must fail for the reason named
# The bad netlists are one edit each to the checked sector netlist, on an instance found by what it
# does, and the edit script stops if the netlist changed in any other way.
BAD := $(CHECKS)/bad
checks-bad-inputs: $(SECTOR_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(TOP_ECO_FINAL)/final.gds
	rm -rf $(BAD)
	mkdir -p $(BAD)

	python3 tests/scan/scan_bench.py --top mtp_sector --bench $(BAD)/trace_tb.sv --flops $(BAD)/sector_flops.txt \
		$(SECTOR_CHECK_NETLIST)
	python3 scripts/bad_netlist.py scan-enable-cut $(SECTOR_CHECK_NETLIST) $(BAD)/scan_enable_cut.v --top mtp_sector \
		--flops $(BAD)/sector_flops.txt --chain 0
	! $(CHECKS_MAKE) check-scan-sector SECTOR_CHECK_NETLIST=$(BAD)/scan_enable_cut.v CHECKS=$(BAD)
	grep -q "chain 0 does not shift" $(BAD)/mtp_sector/scan_shift.log
	! grep "chain [1-9][0-9]* does not shift" $(BAD)/mtp_sector/scan_shift.log

	python3 scripts/bad_netlist.py reset-lost $(SECTOR_CHECK_NETLIST) $(BAD)/valid_reset_lost.v --top mtp_sector \
		--port cand_valid
	! $(CHECKS_MAKE) check-reset-x-sector SECTOR_CHECK_NETLIST=$(BAD)/valid_reset_lost.v CHECKS=$(BAD)
	grep -q "cand_valid x" $(BAD)/mtp_sector/reset_x.log
	grep -q "control outputs unknown in [1-9]" $(BAD)/mtp_sector/reset_x.log

	! $(CHECKS_MAKE) check-flat-timing-func FLAT_SDC_FUNC=tests/cases/flat_tight.sdc CHECKS=$(BAD)
	test $$(grep -c "^func .* worst slack *-" $(BAD)/flat/func.rpt) -eq 4
	! $(CHECKS_MAKE) check-flat-timing-shift SECTOR_SPEF_SLOW=tests/cases/no_nets.spef \
		SECTOR_SPEF_FAST=tests/cases/no_nets.spef CHECKS=$(BAD)
	grep -q "drivers without parasitics, ties aside: [1-9]" $(BAD)/flat/shift.rpt

	# the checked layout against least slacks that no layout at this clock meets
	! $(CHECKS_MAKE) check-flat-timing-func FLAT_SETUP_MIN=5 FLAT_HOLD_MIN=5 CHECKS=$(BAD)
	grep -q "^BELOW func slow setup: .*, least 5.0000 ns" $(BAD)/flat/func.rpt
	grep -q "^BELOW func fast hold: .*, least 5.0000 ns" $(BAD)/flat/func.rpt

	# a listed constraint file that does not exist
	! $(CHECKS_MAKE) check-flat-timing-func FLAT_SDC_FUNC="constraints/halfbeak_mtp.sdc $(BAD)/missing_eco.sdc" CHECKS=$(BAD)
	grep -q "constraint file $(BAD)/missing_eco.sdc of mode func does not exist" $(BAD)/flat/func.log
	! $(CHECKS_MAKE) check-clock-slew-sector SECTOR_SDC_FUNC="constraints/mtp_sector.sdc $(BAD)/missing_eco.sdc" \
		SECTOR_SDC_SHIFT=constraints/mtp_sector_shift.sdc CHECKS=$(BAD)
	test $$(grep -l "constraint file $(BAD)/missing_eco.sdc of mtp_sector, mode func does not exist" \
		$(BAD)/mtp_sector/clock_slew_*.log | wc -l) -eq 3

	! $(CHECKS_MAKE) check-em-sector SIGNOFF_DIR=$(BAD)/no_signoff CHECKS=$(BAD)
	grep -q "no current file matches" $(BAD)/mtp_sector/em.log
	! $(CHECKS_MAKE) check-em-sector CHECKS=$(BAD) \
		SECTOR_EM_DEF=tests/cases/em_over/em_over.def SECTOR_EM_CURRENTS=tests/cases/em_over/VDD.current.csv
	test "$$(grep -o "^OVER [A-Za-z0-9]*" $(BAD)/mtp_sector/em.rpt | xargs)" = "OVER Metal1 OVER Via1"
	! $(CHECKS_MAKE) check-em-sector CHECKS=$(BAD) SECTOR_EM_CURRENTS=$(SIGNOFF_DIR)/$(SECTOR_RUN)/ir/VDD.current.csv
	grep -q "no current file for supply net VSS" $(BAD)/mtp_sector/em.log
	! $(CHECKS_MAKE) check-em-top CHECKS=$(BAD) \
		TOP_EM_DEF=tests/cases/em_share/em_share.def TOP_EM_CURRENTS=tests/cases/em_share/VDD.current.csv
	grep -q "^use allowed: $(EM_TOP_MAX_PCT)% of the derated limit" $(BAD)/halfbeak_mtp/em.rpt
	test "$$(grep -o "^OVER [A-Za-z0-9]*" $(BAD)/halfbeak_mtp/em.rpt | xargs)" = "OVER Metal1"

	python3 scripts/bad_netlist.py clock-root-weak $(SECTOR_CHECK_NETLIST) $(BAD)/clock_root_weak.v --top mtp_sector \
		--port clk
	! $(CHECKS_MAKE) check-clock-slew-sector SECTOR_CHECK_NETLIST=$(BAD)/clock_root_weak.v CHECKS=$(BAD)
	test $$(grep -l "pins over the limit: [1-9]" $(BAD)/mtp_sector/clock_slew_*.rpt | wc -l) -eq 6
	test $$(grep -l "^OVER .* sg13g2_buf_1 " $(BAD)/mtp_sector/clock_slew_*.rpt | wc -l) -eq 6

	# the checked sector against bounds below its own figures, and a report folder that does not exist
	! $(CHECKS_MAKE) check-clock-slew-release-sector CLOCK_SLEW_RELEASE_SECTOR="slow=0.1 typ=0.1 fast=0.05" \
		> $(BAD)/clock_slew_release.log
	test $$(grep -c "^WORSE mtp_sector" $(BAD)/clock_slew_release.log) -eq 6
	! $(CHECKS_MAKE) check-clock-slew-release-sector CHECKS=$(BAD)/no_checks 2> $(BAD)/clock_slew_release_missing.log
	grep -q "clock_slew_func_slow.rpt does not exist" $(BAD)/clock_slew_release_missing.log
	! $(CHECKS_MAKE) check-clock-slew-eco-top CLOCK_SLEW_ECO_TOP="slow=0.1 typ=0.1 fast=0.05" > $(BAD)/clock_slew_eco.log
	test $$(grep -c "^WORSE halfbeak_mtp" $(BAD)/clock_slew_eco.log) -eq 6

	# the stuck-bit BIST run with the bench told to expect the fault in the wrong sector: the pattern still
	# puts the fault in sector 1, but the bench reads the character after u_sector as the sector
	! $(CHECKS_MAKE) check-bist-top CHECKS=$(BAD) BIST_TOP_RUNS=fault_stuck BIST_TOP_STARTS=seed1 \
		'BIST_STUCK_BIT=u_sector*1*g_bank[3]:511:31:0'
	grep -q "sector 1 BIST_STATUS 00000086 after the test, expected 00000002" $(BAD)/halfbeak_mtp/bist_fault_stuck_seed1.log

	# the IR report on a voltage file with a value that does not parse
	mkdir -p $(BAD)/ir_run/ir $(BAD)/ir_run/layout
	cp $(SIGNOFF_DIR)/$(SECTOR_RUN)/report.json $(BAD)/ir_run/
	ln -sf $(abspath $(SIGNOFF_DIR)/$(SECTOR_RUN)/layout/final.def) $(BAD)/ir_run/layout/final.def
	cp $(SIGNOFF_DIR)/$(SECTOR_RUN)/ir/VDD.* $(SIGNOFF_DIR)/$(SECTOR_RUN)/ir/VSS.* $(BAD)/ir_run/ir/
	sed -i '5s/,[^,]*$$/,1.2x/' $(BAD)/ir_run/ir/VDD.voltage.csv
	! python3 scripts/ir_report.py mtp_sector $(BAD)/ir_run $(BAD)/ir 2> $(BAD)/ir.log
	grep -q "VDD.voltage.csv:5: '1.2x' is not a number" $(BAD)/ir.log

	# resolved constraints whose clock period was changed after they were written
	mkdir -p $(BAD)/handoff/logs
	$(call resolved_env,$(BAD)/handoff,mtp_sector,func_slow_1p08V_125C) \
		$(call layout,scripts/write_resolved_sdc.tcl,$(BAD)/resolved.log)
	sed -i 's/-period 8.316000/-period 7.316000/' $(BAD)/handoff/mtp_sector_func_slow_1p08V_125C.sdc
	! $(call resolved_env,$(BAD)/handoff,mtp_sector,func_slow_1p08V_125C) RESOLVED_READ_BACK=1 \
		$(call layout,scripts/write_resolved_sdc.tcl,$(BAD)/read_back.log)
	grep -q "gives a worst setup slack of" $(BAD)/read_back.log

	# the router's stream of the top, in which every cell shared with the sector is drawn twice
	! $(PYTHON_EXE) flow/lib/merge_blocks.py --check $(TOP_ECO_FINAL)/stream.gds $(SECTOR_ECO_FINAL)/final.gds > $(BAD)/merge.log
	grep -q "cell sg13g2_inv_1 differs from the block's" $(BAD)/merge.log

	# the checked sector's spares against a bound below its own distance, and edited copies of its DEF: a spare
	# removed, a spare input moved onto a logic net, a spare output connected, a spare input tied by the next
	# cluster's tie, and no NETS section
	! $(CHECKS_MAKE) check-spares-sector SPARE_BOUND_UM=1 CHECKS=$(BAD)
	grep -q "^ERROR mtp_sector: logic cell .* um from the nearest cluster centre (..), over the bound of 1 um" \
		$(BAD)/mtp_sector/spares.rpt
	awk '/^COMPONENTS /{$$2--} /^ *- spare_00_mux2_0 /{next} {gsub(/ ?\( spare_00_mux2_0 [A-Z0-9_]+ \)/, "")} 1' \
		$(SECTOR_SPARE_DEF) > $(BAD)/spare_removed.def
	! $(CHECKS_MAKE) check-spares-sector SECTOR_SPARE_DEF=$(BAD)/spare_removed.def CHECKS=$(BAD)
	grep -q "^ERROR mtp_sector: cluster 00 has 0 of kind mux2 (sg13g2_mux2_1), 1 expected" $(BAD)/mtp_sector/spares.rpt
	awk '{gsub(/ ?\( spare_00_nand2_0 A \)/, "")} nets && !moved && /^ *- / && !/^ *- spare_/ \
		{sub(/^ *- [^ ]+/, "& ( spare_00_nand2_0 A )"); moved = 1} /^NETS /{nets = 1} 1' \
		$(SECTOR_SPARE_DEF) > $(BAD)/spare_on_logic.def
	! $(CHECKS_MAKE) check-spares-sector SECTOR_SPARE_DEF=$(BAD)/spare_on_logic.def CHECKS=$(BAD)
	grep -q "^ERROR mtp_sector: spare_00_nand2_0 input A is on net [^ ]*, which no spare tie drives" \
		$(BAD)/mtp_sector/spares.rpt
	awk 'nets && !moved && /^ *- / && !/^ *- spare_/ {sub(/^ *- [^ ]+/, "& ( spare_00_inv_0 Y )"); moved = 1} \
		/^NETS /{nets = 1} 1' $(SECTOR_SPARE_DEF) > $(BAD)/spare_output.def
	! $(CHECKS_MAKE) check-spares-sector SECTOR_SPARE_DEF=$(BAD)/spare_output.def CHECKS=$(BAD)
	grep -q "^ERROR mtp_sector: spare_00_inv_0 output Y is connected to net" $(BAD)/mtp_sector/spares.rpt
	awk '{gsub(/ ?\( spare_01_inv_0 A \)/, "")} /^ *- spare_00_low_0 /{sub(/spare_00_low_0/, "& ( spare_01_inv_0 A )")} 1' \
		$(SECTOR_SPARE_DEF) > $(BAD)/spare_other_tie.def
	! $(CHECKS_MAKE) check-spares-sector SECTOR_SPARE_DEF=$(BAD)/spare_other_tie.def CHECKS=$(BAD)
	grep -q "^ERROR mtp_sector: spare_01_inv_0 input A is on net spare_00_low_0 of spare_00_tie_0, a tie of cluster 00" \
		$(BAD)/mtp_sector/spares.rpt
	awk '/^NETS /{skip = 1} !skip; /^END NETS/{skip = 0}' $(SECTOR_SPARE_DEF) > $(BAD)/spare_no_nets.def
	! $(CHECKS_MAKE) check-spares-sector SECTOR_SPARE_DEF=$(BAD)/spare_no_nets.def CHECKS=$(BAD)
	grep -q "^ERROR .*spare_no_nets.def has no NETS section" $(BAD)/mtp_sector/spares.rpt

	# a row in the pending list for a check that passes, and a failing check that a row keeps open
	printf 'check-em-sector  a row for a check that passes\n' > $(BAD)/pending
	! $(CHECKS_MAKE) checks CHECK_TARGETS=check-em-sector PENDING=$(BAD)/pending CHECKS=$(BAD) > $(BAD)/pending.log 2>&1
	grep -q "FAILED check-em-sector: it passes" $(BAD)/pending.log
	$(CHECKS_MAKE) checks CHECK_TARGETS=check-em-sector PENDING=$(BAD)/pending CHECKS=$(BAD) \
		SECTOR_EM_DEF=tests/cases/em_over/em_over.def SECTOR_EM_CURRENTS=tests/cases/em_over/VDD.current.csv \
		> $(BAD)/pending_open.log 2>&1
	grep -q "OPEN check-em-sector: listed" $(BAD)/pending_open.log

	# release 1.3's sector against a copy of its own GDS with one shape of a cell taken off
	mkdir -p $(BAD)/fill_database
	$(PYTHON_EXE) -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
		cell = layout.cell("sg13g2_inv_1"); index = layout.find_layer(8, 0); shape = next(cell.shapes(index).each()); \
		cell.shapes(index).erase(shape); layout.write(sys.argv[2])' \
		$(BUILD)/mtp_sector_fill/final/final.gds $(BAD)/fill_database/final.gds
	cp $(BUILD)/mtp_sector_fill/final/final.def $(BUILD)/mtp_sector_fill/final/final.v $(BAD)/fill_database/
	! $(CHECKS_MAKE) check-fill-database-sector CHECKS=$(BAD) FILL_DATABASE_SECTOR=$(BAD)/fill_database
	grep -q "FAULT cell sg13g2_inv_1: 0 shapes more, 1 fewer" $(BAD)/mtp_sector/fill_database.rpt

	# the fill checks against a hold limit above their figures, a slow net, a figure that does not parse and a
	# missing report
	$(CHECKS_MAKE) check-fill-timing-bad

	# the strict antenna deck on a drawn layout with two unprotected gates, and on a kit deck it cannot edit
	$(CHECKS_MAKE) check-antenna-strict-bad

	# the kit's decks read flat on a block whose fill a parent's wire passes and covers, and on a missing, a
	# cut-short and a foreign report, a missing top cell and a time-out of 1 s
	$(CHECKS_MAKE) check-drc-flat-bad

	# the crosstalk check with every coupling grounded, where it passes, on a figure that does not parse and on
	# a missing path report; the glitch check on a coupling made a hundred times larger, a missing immunity row and
	# broken inputs; the immunity table against a changed figure, a missing row, a failing deck and an unparsed
	# sweep; the signal EM check on a clock at a hundred times its rate and a cut-short dump
	$(CHECKS_MAKE) check-xtalk-bad
	$(CHECKS_MAKE) check-glitch-bad
	$(CHECKS_MAKE) check-immunity-bad
	$(CHECKS_MAKE) check-signal-em-bad
	@echo "every check failed on its bad input"

.PHONY: checks checks-bad-inputs $(CHECK_TARGETS)
