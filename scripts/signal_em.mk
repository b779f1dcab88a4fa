# Signal and clock wire EM of both levels on release 1.3's layouts

SIGNAL_EM_DIR ?= $(BUILD)/checks/signal_em

# Routed databases of release 1.2, which release 1.3 ships with fill in the GDS alone, and the
# extraction with that fill tied to VSS. The slow extraction has the most capacitance, and the
# transitions are timed at fast on the fast extraction, where they are shortest.
SIGNAL_EM_SECTOR_DB ?= $(SECTOR_SPARES_FINAL)/final.odb
SIGNAL_EM_TOP_DB ?= $(TOP_SPARES_FINAL)/final.odb
SIGNAL_EM_SECTOR_RC ?= $(BUILD)/mtp_sector_fill/rc
SIGNAL_EM_TOP_RC ?= $(BUILD)/halfbeak_mtp_fill/rc
SIGNAL_EM_SECTOR_ACTIVITY ?= $(SIGNOFF_DIR)/$(SECTOR_RUN)/activity/activity.tcl
SIGNAL_EM_TOP_ACTIVITY ?= $(SIGNOFF_DIR)/$(TOP_RUN)/activity/activity.tcl
SIGNAL_EM_SECTOR_VIEWS ?= $(BUILD)/mtp_sector_fill/views

# Supply of the fast corner, the highest of the sign-off corners, in V
SIGNAL_EM_VOLTAGE ?= 1.32
SIGNAL_EM_MAX_PCT ?= 100

# $(call signal_em,LEVEL,DATABASE,SDC_FILES,RC_DIR,ACTIVITY,BLOCK_TIMING_LIB,BLOCK_LIBS)
define signal_em
mkdir -p $(SIGNAL_EM_DIR)/$(1)
rm -f $(SIGNAL_EM_DIR)/$(1)/nets.txt $(SIGNAL_EM_DIR)/$(1)/signal_em.rpt
start=$$(date +%s); \
SIGNAL_EM_LEVEL=$(1) SIGNAL_EM_DB=$(2) SIGNAL_EM_SDC="$(3)" SIGNAL_EM_SPEF=$(4)/final_fast.spef SIGNAL_EM_LIBS="$(6)" \
	SIGNAL_EM_DUMP=$(SIGNAL_EM_DIR)/$(1)/nets.txt $(call layout,scripts/signal_em_dump.tcl,$(SIGNAL_EM_DIR)/$(1)/dump.log) \
	|| { grep -h "Error" $(SIGNAL_EM_DIR)/$(1)/dump.log; exit 1; }; \
grep -h "^signal EM dump" $(SIGNAL_EM_DIR)/$(1)/dump.log; \
python3 scripts/signal_em.py --dump $(SIGNAL_EM_DIR)/$(1)/nets.txt --spef $(4)/final_slow.spef --activity $(5) \
	$(if $(7),--liberty $(7)) --voltage $(SIGNAL_EM_VOLTAGE) --max-use $(SIGNAL_EM_MAX_PCT) \
	--report $(SIGNAL_EM_DIR)/$(1)/signal_em.rpt || status=1; \
grep -h "^nets\|^wire segments\|^vias\|^worst [a-z]* \(wire\|via\)\|^worst wire on\|^OVER\|^FAIL\|^$(1) " $(SIGNAL_EM_DIR)/$(1)/signal_em.rpt; \
echo "$(1) signal EM: $$(($$(date +%s) - start)) s"; exit $${status:-0}
endef

.PHONY: check-signal-em-sector check-signal-em-top check-signal-em-bad
check-signal-em-sector:
	$(call signal_em,mtp_sector,$(SIGNAL_EM_SECTOR_DB),$(SECTOR_SDC_FUNC),$(SIGNAL_EM_SECTOR_RC),$(SIGNAL_EM_SECTOR_ACTIVITY),,)

check-signal-em-top:
	$(call signal_em,halfbeak_mtp,$(SIGNAL_EM_TOP_DB),$(TOP_SDC_FUNC),$(SIGNAL_EM_TOP_RC),$(SIGNAL_EM_TOP_ACTIVITY),\
		$(SIGNAL_EM_SECTOR_VIEWS)/mtp_sector_fast.lib,$(foreach corner,slow typ fast,$(SIGNAL_EM_SECTOR_VIEWS)/mtp_sector_$(corner).lib))

# The sector's check on bad inputs, each of which it must fail for the reason named
SIGNAL_EM_BAD = $(SIGNAL_EM_DIR)/bad
SIGNAL_EM_MAKE = $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l scripts/signal_em.mk Makefile),,-f scripts/signal_em.mk)
signal_em_sector_check = python3 scripts/signal_em.py --spef $(SIGNAL_EM_SECTOR_RC)/final_slow.spef \
	--voltage $(SIGNAL_EM_VOLTAGE) --max-use $(SIGNAL_EM_MAX_PCT)

check-signal-em-bad:
	rm -rf $(SIGNAL_EM_BAD)
	mkdir -p $(SIGNAL_EM_BAD)

	# the workload with the clock port at a hundred times its rate
	awk '$$1 == "set" && $$2 == "\"::so::activity(clk)\"" { $$3 = "{" sprintf("%g", substr($$3, 2) * 100) } { print }' \
		$(SIGNAL_EM_SECTOR_ACTIVITY) > $(SIGNAL_EM_BAD)/clock_fast.tcl
	grep -q '^set "::so::activity(clk)" {2.405e+10 ' $(SIGNAL_EM_BAD)/clock_fast.tcl
	! $(SIGNAL_EM_MAKE) check-signal-em-sector SIGNAL_EM_DIR=$(abspath $(SIGNAL_EM_BAD))/clock_fast \
		SIGNAL_EM_SECTOR_ACTIVITY=$(SIGNAL_EM_BAD)/clock_fast.tcl > $(SIGNAL_EM_BAD)/clock_fast.log 2>&1
	grep -q "^OVER .* clk (clock)$$" $(SIGNAL_EM_BAD)/clock_fast/mtp_sector/signal_em.rpt
	! grep "^OVER .* (signal)$$" $(SIGNAL_EM_BAD)/clock_fast/mtp_sector/signal_em.rpt
	grep -q "^mtp_sector FAIL$$" $(SIGNAL_EM_BAD)/clock_fast/mtp_sector/signal_em.rpt

	# the dump cut short, and the clock port's first wire taken out of it
	head -n 100000 $(SIGNAL_EM_BAD)/clock_fast/mtp_sector/nets.txt > $(SIGNAL_EM_BAD)/cut.txt
	! $(signal_em_sector_check) --dump $(SIGNAL_EM_BAD)/cut.txt --activity $(SIGNAL_EM_SECTOR_ACTIVITY) \
		--report $(SIGNAL_EM_BAD)/cut.rpt > $(SIGNAL_EM_BAD)/cut.log
	grep -q "^FAIL .*cut.txt is cut short" $(SIGNAL_EM_BAD)/cut.log
	awk '$$1 == "net" { net = $$2 } net == "clk" && $$1 == "wire" && !taken { taken = 1; next } { print }' \
		$(SIGNAL_EM_BAD)/clock_fast/mtp_sector/nets.txt > $(SIGNAL_EM_BAD)/open.txt
	! $(signal_em_sector_check) --dump $(SIGNAL_EM_BAD)/open.txt --activity $(SIGNAL_EM_SECTOR_ACTIVITY) \
		--report $(SIGNAL_EM_BAD)/open.rpt > $(SIGNAL_EM_BAD)/open.log
	grep -q "^FAIL net clk: .* is not connected to the driver clk$$" $(SIGNAL_EM_BAD)/open.log
	test $$(grep -c "^FAIL" $(SIGNAL_EM_BAD)/open.log) -eq $$(grep -c "^FAIL net clk: " $(SIGNAL_EM_BAD)/open.log)
	@echo "the signal EM check failed on every bad input"
