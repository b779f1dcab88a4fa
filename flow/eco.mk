# Release 1.1: the margin ECO of both levels on the routed databases of release 1.0, then the GDS,
# pictures and views of what it ships

ECO_LIB := flow/eco/margin.tcl

# Parasitics by OpenROAD's extraction, which sign-off runs too: $(call extract_spef,DEF,SPEF,EXTRA_LEFS)
extract_spef = EXTRACT_DEF=$(CURDIR)/$(1) EXTRACT_SPEF=$(CURDIR)/$(2) EXTRACT_LEFS="$(3)" \
	$(VIEWER) -no_init -no_splash -threads $(THREADS) -exit flow/eco/extract.tcl > $(2).log 2>&1 \
	|| { tail -20 $(2).log; exit 1; }

# Each round is a session of its own, timed on the extraction of the layout it starts from. The
# constraints' transition limit follows the corner that is loaded, and the fast corner's limit binds
# some long wires that meet the slow one, so the second round is timed at the fast corner alone.
# A round judges the nets that it changes on the router's estimate, which misses wires that the
# detailed route takes far round (2.3 mm where the estimate saw 0.5 mm), so the last three rounds take
# only the nets still over the limit at some corner, each corner timed in a session of its own, and
# split each of them halfway along its wire. A round with no such net leaves the layout as it is.
# $(call eco_round,ECO_DIR,STAGE,CORNERS,SPLIT,START,SCRIPT,ENV,INPUTS,EXTRA_LEFS), START without its
# extension, SPLIT 1 for a round that takes only the nets over the limit
define eco_round
$(1)/layout/$(2)_start.spef: $(5).def flow/eco/extract.tcl $(9)
	mkdir -p $(1)/layout
	$$(call extract_spef,$(5).def,$$@,$(9))

$(1)/layout/$(2)_violators.txt: $(5).odb $(1)/layout/$(2)_start.spef flow/eco/violators.tcl $(ECO_LIB)
	rm -f $$@.new
	$(foreach corner,slow typ fast,$(7) ECO_LIB=$(CURDIR)/$(ECO_LIB) ECO_START=$(CURDIR)/$(5).odb \
		ECO_SPEF=$(CURDIR)/$(1)/layout/$(2)_start.spef VIOLATORS_CORNER=$(corner) VIOLATORS_FILE=$(CURDIR)/$$@.new \
		$$(call layout,flow/eco/violators.tcl,$(1)/layout/$(2)_violators_$(corner).log) \
		|| { tail -20 $(1)/layout/$(2)_violators_$(corner).log; exit 1; };)
	mv $$@.new $$@

$(1)/layout/$(2).md5: FORCE $(5).odb $(1)/layout/$(2)_start.spef $(if $(filter 1,$(4)),$(1)/layout/$(2)_violators.txt)
	@$$(call stamp,$$@,$(6) $(8) $(5).odb $(1)/layout/$(2)_start.spef $(if $(filter 1,$(4)),$(1)/layout/$(2)_violators.txt))

$(1)/layout/$(2).odb: $(1)/layout/$(2).md5
	$(7) ECO_LIB=$(CURDIR)/$(ECO_LIB) ECO_START=$(CURDIR)/$(5).odb ECO_SPEF=$(CURDIR)/$(1)/layout/$(2)_start.spef \
		ECO_STAGE=$(2) ECO_CORNERS="$(3)" ECO_VIOLATORS=$(if $(filter 1,$(4)),$(CURDIR)/$(1)/layout/$(2)_violators.txt) \
		$$(call layout,$(6),$(1)/layout/$(2).log) || { tail -20 $(1)/layout/$(2).log; exit 1; }

$(1)/layout/$(2).def: $(1)/layout/$(2).odb
endef

# Final database and netlists from the last round, with its extraction as the final parasitics
# $(call eco_final,ECO_DIR,LAST_STAGE,SCRIPT,ENV,EXTRA_LEFS,INPUTS)
define eco_final
$(1)/final/final.spef: $(1)/layout/$(2).def flow/eco/extract.tcl $(5)
	mkdir -p $(1)/final
	$$(call extract_spef,$(1)/layout/$(2).def,$$@,$(5))

$(1)/final/final.md5: FORCE $(1)/layout/$(2).odb $(1)/final/final.spef
	@$$(call stamp,$$@,$(3) $(6) $(1)/layout/$(2).odb $(1)/final/final.spef)

$(1)/final/final.def: $(1)/final/final.md5
	$(4) ECO_LIB=$(CURDIR)/$(ECO_LIB) ECO_START=$(CURDIR)/$(1)/layout/$(2).odb FINAL_DIR=$(CURDIR)/$(1)/final \
		$$(call layout,$(3),$(1)/final/final.log) || { tail -20 $(1)/final/final.log; exit 1; }

$(1)/final/final.odb $(1)/final/final.v: $(1)/final/final.def
endef

# Sector
SECTOR_ECO := $(BUILD)/mtp_sector_eco
SECTOR_ECO_FINAL := $(SECTOR_ECO)/final
SECTOR_ECO_VIEWS := $(SECTOR_ECO)/views
SECTOR_ECO_SDC := $(SECTOR_SDC) constraints/mtp_sector_eco.sdc
sector_eco_env = $(sector_env) BUILD_DIR=$(CURDIR)/$(SECTOR_ECO)/layout SDC_FILE="$(addprefix $(CURDIR)/,$(SECTOR_ECO_SDC))"
SECTOR_ECO_INPUTS = $(SECTOR_FLOW)/setup.tcl $(ECO_LIB) $(FLOW_LIB_FILES) $(SECTOR_ECO_SDC) $(TOOLS_FILES)

$(eval $(call eco_round,$(SECTOR_ECO),6_1_eco,slow fast,0,$(SECTOR_FINAL)/final,$(SECTOR_FLOW)/margin_eco.tcl,$(sector_eco_env),$(SECTOR_ECO_INPUTS)))
$(eval $(call eco_round,$(SECTOR_ECO),6_2_eco,fast,0,$(SECTOR_ECO)/layout/6_1_eco,$(SECTOR_FLOW)/margin_eco.tcl,$(sector_eco_env),$(SECTOR_ECO_INPUTS)))
$(eval $(call eco_round,$(SECTOR_ECO),6_3_eco,slow fast,0,$(SECTOR_ECO)/layout/6_2_eco,$(SECTOR_FLOW)/margin_eco.tcl,$(sector_eco_env),$(SECTOR_ECO_INPUTS)))
$(eval $(call eco_round,$(SECTOR_ECO),6_4_eco,slow fast,1,$(SECTOR_ECO)/layout/6_3_eco,$(SECTOR_FLOW)/margin_eco.tcl,$(sector_eco_env),$(SECTOR_ECO_INPUTS)))
$(eval $(call eco_round,$(SECTOR_ECO),6_5_eco,slow fast,1,$(SECTOR_ECO)/layout/6_4_eco,$(SECTOR_FLOW)/margin_eco.tcl,$(sector_eco_env),$(SECTOR_ECO_INPUTS)))
$(eval $(call eco_round,$(SECTOR_ECO),6_6_eco,slow fast,1,$(SECTOR_ECO)/layout/6_5_eco,$(SECTOR_FLOW)/margin_eco.tcl,$(sector_eco_env),$(SECTOR_ECO_INPUTS)))
$(eval $(call eco_final,$(SECTOR_ECO),6_6_eco,$(SECTOR_FLOW)/eco_final.tcl,$(sector_eco_env),,$(SECTOR_ECO_INPUTS)))

$(SECTOR_FINAL)/final.odb: $(SECTOR_FINAL)/final.def

$(SECTOR_ECO_FINAL)/final.gds: $(SECTOR_ECO_FINAL)/final.def $(TOOLS_DIR)/gds.tcl
	$(call stream_gds,$(CURDIR)/$(SECTOR_ECO_FINAL)/final.odb,$(CURDIR)/$@,$(SECTOR_ECO_FINAL)/gds.log)

$(SECTOR_ECO_FINAL)/final.png: $(SECTOR_ECO_FINAL)/final.gds flow/lib/picture_layout.py
	$(PYTHON_EXE) flow/lib/picture_layout.py $< $@ 900

sector_eco_views_env = $(sector_eco_env) FINAL_DIR=$(CURDIR)/$(SECTOR_ECO_FINAL) VIEWS_DIR=$(CURDIR)/$(SECTOR_ECO_VIEWS)

$(SECTOR_ECO_VIEWS)/mtp_sector.lef: $(SECTOR_ECO_FINAL)/final.def $(SECTOR_FLOW)/abstract.tcl
	mkdir -p $(SECTOR_ECO_VIEWS)
	$(sector_eco_views_env) $(call layout,$(SECTOR_FLOW)/abstract.tcl,$(SECTOR_ECO_VIEWS)/abstract.log)

$(SECTOR_ECO_VIEWS)/mtp_sector_%.lib: $(SECTOR_ECO_FINAL)/final.def $(SECTOR_FLOW)/views.tcl
	mkdir -p $(SECTOR_ECO_VIEWS)
	$(sector_eco_views_env) VIEW_CORNER=$* $(call layout,$(SECTOR_FLOW)/views.tcl,$(SECTOR_ECO_VIEWS)/views_$*.log)

$(SECTOR_ECO_VIEWS)/mtp_sector.v $(SECTOR_ECO_VIEWS)/mtp_sector.spef: $(SECTOR_ECO_FINAL)/final.def
	mkdir -p $(SECTOR_ECO_VIEWS)
	cp $(SECTOR_ECO_FINAL)/final.v $(SECTOR_ECO_VIEWS)/mtp_sector.v
	cp $(SECTOR_ECO_FINAL)/final.spef $(SECTOR_ECO_VIEWS)/mtp_sector.spef

.PHONY: eco-sector views-eco-sector
eco-sector: $(SECTOR_ECO_FINAL)/final.gds $(SECTOR_ECO_FINAL)/final.png
views-eco-sector: $(SECTOR_ECO_VIEWS)/mtp_sector.lef $(foreach corner,$(SECTOR_CORNERS),$(SECTOR_ECO_VIEWS)/mtp_sector_$(corner).lib) \
	$(SECTOR_ECO_VIEWS)/mtp_sector.v $(SECTOR_ECO_VIEWS)/mtp_sector.spef $(SECTOR_ECO_FINAL)/final.gds

# Top, on the sector views of release 1.1
TOP_ECO := $(BUILD)/halfbeak_mtp_eco
TOP_ECO_FINAL := $(TOP_ECO)/final
TOP_ECO_VIEWS := $(TOP_ECO)/views
TOP_ECO_SDC := $(TOP_SDC) constraints/halfbeak_mtp_eco.sdc
TOP_ECO_SECTOR_LIBS := $(SECTOR_ECO_VIEWS)/mtp_sector_slow.lib $(SECTOR_ECO_VIEWS)/mtp_sector_fast.lib
top_eco_env = $(top_env) LEVEL_DIR=$(CURDIR)/$(TOP_FLOW) BUILD_DIR=$(CURDIR)/$(TOP_ECO)/layout SDC_FILE="$(addprefix $(CURDIR)/,$(TOP_ECO_SDC))" \
	SECTOR_LEF=$(abspath $(SECTOR_ECO_VIEWS))/mtp_sector.lef SECTOR_LIB=$(abspath $(SECTOR_ECO_VIEWS))/mtp_sector_slow.lib \
	SECTOR_VIEWS=$(abspath $(SECTOR_ECO_VIEWS)) ECO_HOLD_HOOK=$(CURDIR)/$(TOOLS_DIR)/eco_hold.tcl
TOP_ECO_INPUTS = $(TOP_FLOW)/setup.tcl $(ECO_LIB) flow/eco/rails.tcl $(FLOW_LIB_FILES) $(TOP_ECO_SDC) $(TOOLS_DIR)/eco_hold.tcl $(SECTOR_ECO_VIEWS)/mtp_sector.lef \
	$(TOP_ECO_SECTOR_LIBS) $(TOOLS_FILES)

TOP_ECO_LEFS := $(abspath $(SECTOR_ECO_VIEWS))/mtp_sector.lef
$(eval $(call eco_round,$(TOP_ECO),6_1_eco,slow fast,0,$(TOP_FINAL)/final,$(TOP_FLOW)/margin_eco.tcl,$(top_eco_env),$(TOP_ECO_INPUTS),$(TOP_ECO_LEFS)))
$(eval $(call eco_round,$(TOP_ECO),6_2_eco,fast,0,$(TOP_ECO)/layout/6_1_eco,$(TOP_FLOW)/margin_eco.tcl,$(top_eco_env),$(TOP_ECO_INPUTS),$(TOP_ECO_LEFS)))
$(eval $(call eco_round,$(TOP_ECO),6_3_eco,slow fast,0,$(TOP_ECO)/layout/6_2_eco,$(TOP_FLOW)/margin_eco.tcl,$(top_eco_env),$(TOP_ECO_INPUTS),$(TOP_ECO_LEFS)))
$(eval $(call eco_round,$(TOP_ECO),6_4_eco,slow fast,1,$(TOP_ECO)/layout/6_3_eco,$(TOP_FLOW)/margin_eco.tcl,$(top_eco_env),$(TOP_ECO_INPUTS),$(TOP_ECO_LEFS)))
$(eval $(call eco_round,$(TOP_ECO),6_5_eco,slow fast,1,$(TOP_ECO)/layout/6_4_eco,$(TOP_FLOW)/margin_eco.tcl,$(top_eco_env),$(TOP_ECO_INPUTS),$(TOP_ECO_LEFS)))
$(eval $(call eco_round,$(TOP_ECO),6_6_eco,slow fast,1,$(TOP_ECO)/layout/6_5_eco,$(TOP_FLOW)/margin_eco.tcl,$(top_eco_env),$(TOP_ECO_INPUTS),$(TOP_ECO_LEFS)))

# The supply rail round: wire currents of the grid after the margin rounds by OpenROAD's static drop
# solver (the layout tool's own gives no current along a Metal1 rail), then cells moved clear where
# sign-off's solver would take a rail's current through two cells' supply stubs
TOP_RAIL_CURRENTS := $(TOP_ECO)/layout/6_7_eco_currents
TOP_SUPPLY_TAPS := $(TOP)/layout/supply_taps.txt
$(TOP_SUPPLY_TAPS): $(TOP_FINAL)/final.def

$(TOP_RAIL_CURRENTS)/VDD.current.csv: $(TOP_ECO)/layout/6_6_eco.def flow/eco/rail_currents.tcl $(TOP_SUPPLY_TAPS) \
		$(SECTOR_ECO_VIEWS)/mtp_sector.lef $(SECTOR_ECO_VIEWS)/mtp_sector_typ.lib $(TOP_ECO_SDC)
	rm -rf $(TOP_RAIL_CURRENTS)
	RAIL_DEF=$(CURDIR)/$(TOP_ECO)/layout/6_6_eco.def RAIL_CURRENTS=$(CURDIR)/$(TOP_RAIL_CURRENTS) \
		RAIL_LEFS=$(abspath $(SECTOR_ECO_VIEWS))/mtp_sector.lef RAIL_LIBS=$(abspath $(SECTOR_ECO_VIEWS))/mtp_sector_typ.lib \
		SDC_FILE="$(addprefix $(CURDIR)/,$(TOP_ECO_SDC))" SUPPLY_TAPS=$(CURDIR)/$(TOP_SUPPLY_TAPS) \
		$(VIEWER) -no_init -no_splash -threads $(THREADS) -exit flow/eco/rail_currents.tcl > $(TOP_RAIL_CURRENTS).log 2>&1 \
		|| { tail -20 $(TOP_RAIL_CURRENTS).log; exit 1; }
	test -s $(TOP_RAIL_CURRENTS)/VSS.current.csv

TOP_RAIL_INPUTS = $(TOP_ECO_INPUTS) $(TOP_RAIL_CURRENTS)/VDD.current.csv $(TOP_RAIL_CURRENTS)/VSS.current.csv
$(eval $(call eco_round,$(TOP_ECO),6_7_eco,slow,0,$(TOP_ECO)/layout/6_6_eco,$(TOP_FLOW)/rails_eco.tcl,$(top_eco_env) RAIL_CURRENTS=$(CURDIR)/$(TOP_RAIL_CURRENTS),$(TOP_RAIL_INPUTS),$(TOP_ECO_LEFS)))
$(TOP_ECO)/layout/6_7_eco.md5: $(TOP_RAIL_CURRENTS)/VDD.current.csv
$(eval $(call eco_final,$(TOP_ECO),6_7_eco,$(TOP_FLOW)/eco_final.tcl,$(top_eco_env),$(TOP_ECO_LEFS),$(TOP_ECO_INPUTS)))

$(TOP_FINAL)/final.odb: $(TOP_FINAL)/final.def
$(TOP_ECO)/layout/6_1_eco.md5: $(SECTOR_ECO_VIEWS)/mtp_sector.lef $(TOP_ECO_SECTOR_LIBS)

# GDS with the sector's GDS of release 1.1 put in whole
$(TOP_ECO_FINAL)/final.gds: $(TOP_ECO_FINAL)/final.def $(TOOLS_DIR)/gds.tcl $(SECTOR_ECO_FINAL)/final.gds flow/lib/merge_blocks.py
	GDS_LEFS=$(abspath $(SECTOR_ECO_VIEWS))/mtp_sector.lef GDS_CELLS=$(abspath $(SECTOR_ECO_FINAL))/final.gds \
		$(call stream_gds,$(CURDIR)/$(TOP_ECO_FINAL)/final.odb,$(CURDIR)/$(TOP_ECO_FINAL)/stream.gds,$(TOP_ECO_FINAL)/gds.log)
	$(PYTHON_EXE) flow/lib/merge_blocks.py $(TOP_ECO_FINAL)/stream.gds $@ $(SECTOR_ECO_FINAL)/final.gds > $(TOP_ECO_FINAL)/merge.log 2>&1 \
		|| { tail -20 $(TOP_ECO_FINAL)/merge.log; rm -f $@; exit 1; }

$(TOP_ECO_FINAL)/final.png: $(TOP_ECO_FINAL)/final.def $(TOP_FLOW)/picture.tcl
	PICTURE_DEF=$(CURDIR)/$(TOP_ECO_FINAL)/final.def PICTURE=$(CURDIR)/$@ SECTOR_LEF=$(abspath $(SECTOR_ECO_VIEWS))/mtp_sector.lef \
		$(call picture,$(TOP_FLOW)/picture.tcl,$(TOP_ECO_FINAL)/picture.log)

top_eco_views_env = $(top_eco_env) LEVEL_DIR=$(CURDIR)/$(TOP_FLOW) FINAL_DIR=$(CURDIR)/$(TOP_ECO_FINAL) VIEWS_DIR=$(CURDIR)/$(TOP_ECO_VIEWS)

$(TOP_ECO_VIEWS)/halfbeak_mtp.lef: $(TOP_ECO_FINAL)/final.def $(TOP_FLOW)/abstract.tcl
	mkdir -p $(TOP_ECO_VIEWS)
	$(top_eco_views_env) $(call layout,$(TOP_FLOW)/abstract.tcl,$(TOP_ECO_VIEWS)/abstract.log) \
		|| { tail -20 $(TOP_ECO_VIEWS)/abstract.log; exit 1; }

$(TOP_ECO_VIEWS)/halfbeak_mtp_%.lib: $(TOP_ECO_FINAL)/final.def $(TOP_FLOW)/views.tcl $(SECTOR_ECO_VIEWS)/mtp_sector_%.lib
	mkdir -p $(TOP_ECO_VIEWS)
	$(top_eco_views_env) VIEW_CORNER=$* $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_ECO_VIEWS)/views_$*.log) \
		|| { tail -20 $(TOP_ECO_VIEWS)/views_$*.log; exit 1; }

.PHONY: eco-top views-eco-top eco
eco-top: $(TOP_ECO_FINAL)/final.gds $(TOP_ECO_FINAL)/final.png
views-eco-top: $(TOP_ECO_VIEWS)/halfbeak_mtp.lef $(foreach corner,$(TOP_CORNERS),$(TOP_ECO_VIEWS)/halfbeak_mtp_$(corner).lib)
eco: eco-sector eco-top

# The top's synthesis and layout read release 1.0's sector views, which nothing else on the way to
# the sign-off of release 1.1 builds
$(TOP)/synth.md5: | views-sector
