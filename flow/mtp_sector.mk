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

.PHONY: synth-sector floorplan-sector place-sector views-sector ci-flow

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

floorplan-sector: $(SECTOR_LAYOUT)/2_1_floorplan.odb

# Placed sector, its picture and its views for the top
$(SECTOR_LAYOUT)/3_3_place.png: $(SECTOR_LAYOUT)/3_3_place.odb
	PICTURE_DEF=$(CURDIR)/$(SECTOR_LAYOUT)/3_3_place.def PICTURE=$(CURDIR)/$@ \
		$(call picture,flow/lib/picture.tcl,$(SECTOR_LAYOUT)/picture.log)

place-sector: $(SECTOR_LAYOUT)/3_3_place.png

$(SECTOR)/views/mtp_sector.lef: $(SECTOR_LAYOUT)/3_3_place.odb $(SECTOR_FLOW)/views.tcl
	mkdir -p $(SECTOR)/views
	$(sector_env) VIEWS_DIR=$(CURDIR)/$(SECTOR)/views \
		$(call layout,$(SECTOR_FLOW)/views.tcl,$(SECTOR)/views/views.log)

views-sector: $(SECTOR)/views/mtp_sector.lef

# CI: through placement and the chains, then the floorplan check and equivalence
$(SECTOR_LAYOUT)/check_floorplan.rpt: $(SECTOR_LAYOUT)/3_3_place.odb scripts/check_floorplan.tcl $(SECTOR_FLOW)/setup.tcl
	$(sector_env) CHECK_LEVEL=mtp_sector CHECK_DB=$(CURDIR)/$< CHECK_REPORT=$(CURDIR)/$@.new \
		$(call layout,scripts/check_floorplan.tcl,$(SECTOR_LAYOUT)/check_floorplan.log) \
		|| { cat $@.new $(SECTOR_LAYOUT)/check_floorplan.log | tail -40; exit 1; }
	mv $@.new $@
	cat $@

$(SECTOR)/equivalence/passed: $(SECTOR_LAYOUT)/3_3_place.odb
	$(call equivalence,mtp_sector,$(CURDIR)/$<,$(CURDIR)/$(SECTOR)/equivalence,$(SECTOR)/synth/stages,$(SECTOR_RTL)) \
		|| { tail -20 $(SECTOR)/equivalence/run.log; exit 1; }

ci-flow: $(SECTOR_LAYOUT)/check_floorplan.rpt $(SECTOR)/equivalence/passed
