# mtp_sector: synthesis and layout through placement

SECTOR := $(BUILD)/mtp_sector
SECTOR_LAYOUT := $(SECTOR)/layout
SECTOR_FLOW := flow/mtp_sector
SECTOR_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/sector/*.sv))
SECTOR_SDC := constraints/mtp_sector.sdc
SECTOR_NETLIST := $(SECTOR)/synth/netlist.v
FLOW_LIB_FILES := $(sort $(wildcard flow/lib/*.tcl))

sector_env = DESIGN_NAME=mtp_sector BUILD_DIR=$(CURDIR)/$(SECTOR_LAYOUT) LEVEL_DIR=$(CURDIR)/$(SECTOR_FLOW) \
	SDC_FILE=$(CURDIR)/$(SECTOR_SDC) NETLIST=$(CURDIR)/$(SECTOR_NETLIST)

.PHONY: synth-sector floorplan-sector place-sector cts-sector grt-sector route-sector final-sector views-sector ci-flow

# Synthesis
$(SECTOR)/synth.md5: FORCE $(SECTOR_RTL)
	@$(call stamp,$@,$(SECTOR_RTL) $(SECTOR_SDC) $(TOOLS_FILES))

$(SECTOR_NETLIST): $(SECTOR)/synth.md5
	rm -rf $(SECTOR)/synth && mkdir -p $(SECTOR)/synth
	RTL_FILES="$(SECTOR_RTL)" SYNTH_SDC=$(SECTOR_SDC) $(call synthesize,mtp_sector,$(SECTOR)/synth)
	grep -h "FLOW-040" $(SECTOR)/synth/synth.log

synth-sector: $(SECTOR_NETLIST)

# Layout stages: each reads the one before it and writes a database and a DEF
# $(call sector_stage,STAGE,SCRIPT,INPUT)
define sector_stage
$(SECTOR_LAYOUT)/$(1).md5: FORCE $(3)
	@$$(call stamp,$$@,$(SECTOR_FLOW)/$(2).tcl $(SECTOR_FLOW)/setup.tcl $(FLOW_LIB_FILES) $(SECTOR_SDC) $(TOOLS_FILES) $(3))

$(SECTOR_LAYOUT)/$(1).odb: $(SECTOR_LAYOUT)/$(1).md5
	$(sector_env) $$(call layout,$(SECTOR_FLOW)/$(2).tcl,$(SECTOR_LAYOUT)/$(1).log)
endef

$(eval $(call sector_stage,2_1_floorplan,floorplan,$(SECTOR_NETLIST)))
$(eval $(call sector_stage,2_2_scan_swap,scan_swap,$(SECTOR_LAYOUT)/2_1_floorplan.odb))
$(eval $(call sector_stage,2_3_power_grid,power_grid,$(SECTOR_LAYOUT)/2_2_scan_swap.odb))
$(eval $(call sector_stage,3_1_global_place,global_place,$(SECTOR_LAYOUT)/2_3_power_grid.odb))
$(eval $(call sector_stage,3_2_scan_stitch,scan_stitch,$(SECTOR_LAYOUT)/3_1_global_place.odb))
$(eval $(call sector_stage,3_3_place,detail_place,$(SECTOR_LAYOUT)/3_2_scan_stitch.odb))

$(eval $(call sector_stage,4_1_cts,clock_tree,$(SECTOR_LAYOUT)/3_3_place.odb))
$(eval $(call sector_stage,5_1_grt,global_route,$(SECTOR_LAYOUT)/4_1_cts.odb))
$(eval $(call sector_stage,5_2_fill,fill,$(SECTOR_LAYOUT)/5_1_grt.odb))
$(eval $(call sector_stage,5_3_route,detail_route,$(SECTOR_LAYOUT)/5_2_fill.odb))
$(eval $(call sector_stage,5_4_eco,eco,$(SECTOR_LAYOUT)/5_3_route.odb))

# Final database, netlist, parasitics and GDS for sign-off
SECTOR_FINAL := $(SECTOR)/final

$(SECTOR_FINAL)/final.md5: FORCE $(SECTOR_LAYOUT)/5_4_eco.odb
	@$(call stamp,$@,$(SECTOR_FLOW)/final.tcl $(SECTOR_FLOW)/setup.tcl $(FLOW_LIB_FILES) $(SECTOR_SDC) $(TOOLS_FILES) $(SECTOR_LAYOUT)/5_4_eco.odb)

$(SECTOR_FINAL)/final.def: $(SECTOR_FINAL)/final.md5
	$(sector_env) FINAL_DIR=$(CURDIR)/$(SECTOR_FINAL) $(call layout,$(SECTOR_FLOW)/final.tcl,$(SECTOR_FINAL)/final.log)

$(SECTOR_FINAL)/final.gds: $(SECTOR_FINAL)/final.def $(TOOLS_DIR)/gds.tcl
	$(call stream_gds,$(CURDIR)/$(SECTOR_FINAL)/final.odb,$(CURDIR)/$@,$(SECTOR_FINAL)/gds.log)

# Routed picture from the GDS, by KLayout's Python module
PYTHON_EXE ?= python3
$(SECTOR_FINAL)/final.png: $(SECTOR_FINAL)/final.gds flow/lib/picture_layout.py
	$(PYTHON_EXE) flow/lib/picture_layout.py $< $@ 900

floorplan-sector: $(SECTOR_LAYOUT)/2_1_floorplan.odb
cts-sector: $(SECTOR_LAYOUT)/4_1_cts.odb
grt-sector: $(SECTOR_LAYOUT)/5_1_grt.odb
route-sector: $(SECTOR_LAYOUT)/5_3_route.odb
final-sector: $(SECTOR_FINAL)/final.gds $(SECTOR_FINAL)/final.png

# Placed sector, its picture and its views for the top
$(SECTOR_LAYOUT)/3_3_place.png: $(SECTOR_LAYOUT)/3_3_place.odb
	PICTURE_DEF=$(CURDIR)/$(SECTOR_LAYOUT)/3_3_place.def PICTURE=$(CURDIR)/$@ \
		$(call picture,flow/lib/picture.tcl,$(SECTOR_LAYOUT)/picture.log)

place-sector: $(SECTOR_LAYOUT)/3_3_place.png

# Views for the top: abstract, a timing model for each corner, netlist and parasitics
SECTOR_VIEWS := $(SECTOR)/views
SECTOR_CORNERS := slow typ fast
views_env = $(sector_env) FINAL_DIR=$(CURDIR)/$(SECTOR_FINAL) VIEWS_DIR=$(CURDIR)/$(SECTOR_VIEWS)

$(SECTOR_VIEWS)/mtp_sector.lef: $(SECTOR_FINAL)/final.def $(SECTOR_FLOW)/abstract.tcl
	mkdir -p $(SECTOR_VIEWS)
	$(views_env) $(call layout,$(SECTOR_FLOW)/abstract.tcl,$(SECTOR_VIEWS)/abstract.log)

$(SECTOR_VIEWS)/mtp_sector_%.lib: $(SECTOR_FINAL)/final.def $(SECTOR_FLOW)/views.tcl
	mkdir -p $(SECTOR_VIEWS)
	$(views_env) VIEW_CORNER=$* $(call layout,$(SECTOR_FLOW)/views.tcl,$(SECTOR_VIEWS)/views_$*.log)

$(SECTOR_VIEWS)/mtp_sector.v $(SECTOR_VIEWS)/mtp_sector.spef: $(SECTOR_FINAL)/final.def
	mkdir -p $(SECTOR_VIEWS)
	cp $(SECTOR_FINAL)/final.v $(SECTOR_VIEWS)/mtp_sector.v
	cp $(SECTOR_FINAL)/final.spef $(SECTOR_VIEWS)/mtp_sector.spef

views-sector: $(SECTOR_VIEWS)/mtp_sector.lef $(foreach corner,$(SECTOR_CORNERS),$(SECTOR_VIEWS)/mtp_sector_$(corner).lib) \
	$(SECTOR_VIEWS)/mtp_sector.v $(SECTOR_VIEWS)/mtp_sector.spef $(SECTOR_FINAL)/final.gds

# CI: through placement and the chains, then the floorplan check and equivalence
$(SECTOR_LAYOUT)/check_floorplan.rpt: $(SECTOR_LAYOUT)/3_3_place.odb scripts/check_floorplan.tcl $(SECTOR_FLOW)/setup.tcl
	$(sector_env) CHECK_LEVEL=mtp_sector CHECK_DB=$(CURDIR)/$< CHECK_REPORT=$(CURDIR)/$@.new \
		$(call layout,scripts/check_floorplan.tcl,$(SECTOR_LAYOUT)/check_floorplan.log) \
		|| { cat $@.new $(SECTOR_LAYOUT)/check_floorplan.log | tail -40; exit 1; }
	mv $@.new $@
	cat $@

$(SECTOR)/equivalence/passed: $(SECTOR_LAYOUT)/3_3_place.odb
	$(call equivalence,mtp_sector,$(CURDIR)/$<,$(CURDIR)/$(SECTOR)/equivalence,$(SECTOR)/synth/stages,$(SECTOR_RTL)) \
		|| { tail -20 $(CURDIR)/$(SECTOR)/equivalence/run.log; exit 1; }

ci-flow: $(SECTOR_LAYOUT)/check_floorplan.rpt $(SECTOR)/equivalence/passed
