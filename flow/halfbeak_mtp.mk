# halfbeak_mtp: synthesis, layout, GDS and the final views for sign-off

TOP := $(BUILD)/halfbeak_mtp
TOP_LAYOUT := $(TOP)/layout
TOP_FLOW := flow/halfbeak_mtp
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_SDC := constraints/halfbeak_mtp.sdc
TOP_NETLIST := $(TOP)/synth/netlist.v

# The sectors enter as macros, by their abstract and timing views; the steps up to placement read
# the slow view, the later ones the slow and fast views together
TOP_SECTOR_VIEWS ?= $(BUILD)/mtp_sector/views
TOP_SECTOR_LEF = $(TOP_SECTOR_VIEWS)/mtp_sector.lef
TOP_SECTOR_LIB = $(TOP_SECTOR_VIEWS)/mtp_sector_slow.lib
TOP_SECTOR_LIBS = $(TOP_SECTOR_LIB) $(TOP_SECTOR_VIEWS)/mtp_sector_fast.lib
TOP_SECTOR_GDS ?= $(BUILD)/mtp_sector/final/final.gds

top_env = DESIGN_NAME=halfbeak_mtp BUILD_DIR=$(CURDIR)/$(TOP_LAYOUT) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	NETLIST=$(CURDIR)/$(TOP_NETLIST) SECTOR_LEF=$(abspath $(TOP_SECTOR_LEF)) SECTOR_LIB=$(abspath $(TOP_SECTOR_LIB)) \
	SECTOR_VIEWS=$(abspath $(TOP_SECTOR_VIEWS))

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top check-floorplan-top

# Synthesis
$(TOP)/synth.md5: FORCE
	@$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_SECTOR_LEF) $(TOP_SECTOR_LIB) $(TOOLS_FILES))

$(TOP_NETLIST): $(TOP)/synth.md5
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	RTL_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(SYNTH_LIBS) $(abspath $(TOP_SECTOR_LIB))" \
		MACRO_LEFS="$(MACRO_LEFS) $(abspath $(TOP_SECTOR_LEF))" $(call synthesize,halfbeak_mtp,$(TOP)/synth)

synth-top: $(TOP_NETLIST)

# Layout stages: each reads the one before it and writes a database and a DEF
# $(call top_stage,STAGE,SCRIPT,INPUT)
define top_stage
$(TOP_LAYOUT)/$(1).md5: FORCE $(3)
	@$$(call stamp,$$@,$(TOP_FLOW)/$(2).tcl $(TOP_FLOW)/setup.tcl $(FLOW_LIB_FILES) $(TOP_SDC) $(TOP_SECTOR_LEF) \
		$(TOP_SECTOR_LIBS) $(TOOLS_FILES) $(3))

$(TOP_LAYOUT)/$(1).odb: $(TOP_LAYOUT)/$(1).md5
	mkdir -p $(TOP_LAYOUT)
	$(top_env) $$(call layout,$(TOP_FLOW)/$(2).tcl,$(TOP_LAYOUT)/$(1).log) || { tail -20 $(TOP_LAYOUT)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_1_floorplan,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,2_2_power_grid,power_grid,$(TOP_LAYOUT)/2_1_floorplan.odb))
$(eval $(call top_stage,3_1_global_place,global_place,$(TOP_LAYOUT)/2_2_power_grid.odb))
$(eval $(call top_stage,3_2_scan_stitch,scan_stitch,$(TOP_LAYOUT)/3_1_global_place.odb))
$(eval $(call top_stage,3_3_place,detail_place,$(TOP_LAYOUT)/3_2_scan_stitch.odb))

$(eval $(call top_stage,4_1_cts,clock_tree,$(TOP_LAYOUT)/3_3_place.odb))
$(eval $(call top_stage,5_1_grt,global_route,$(TOP_LAYOUT)/4_1_cts.odb))
$(eval $(call top_stage,5_2_fill,fill,$(TOP_LAYOUT)/5_1_grt.odb))
$(eval $(call top_stage,5_3_route,detail_route,$(TOP_LAYOUT)/5_2_fill.odb))
$(eval $(call top_stage,5_4_eco,eco,$(TOP_LAYOUT)/5_3_route.odb))

floorplan-top: $(TOP_LAYOUT)/2_2_power_grid.odb
cts-top: $(TOP_LAYOUT)/4_1_cts.odb
grt-top: $(TOP_LAYOUT)/5_1_grt.odb
route-top: $(TOP_LAYOUT)/5_3_route.odb
eco-top: $(TOP_LAYOUT)/5_4_eco.odb

# Placed top and its picture
$(TOP_LAYOUT)/3_3_place.png: $(TOP_LAYOUT)/3_3_place.odb $(TOP_FLOW)/picture.tcl
	PICTURE_DEF=$(CURDIR)/$(TOP_LAYOUT)/3_3_place.def PICTURE=$(CURDIR)/$@ SECTOR_LEF=$(abspath $(TOP_SECTOR_LEF)) \
		$(call picture,$(TOP_FLOW)/picture.tcl,$(TOP_LAYOUT)/picture.log)

place-top: $(TOP_LAYOUT)/3_3_place.png

# Floorplan and scan targets of the placed top
$(TOP_LAYOUT)/check_floorplan.rpt: $(TOP_LAYOUT)/3_3_place.odb scripts/check_floorplan.tcl $(TOP_FLOW)/setup.tcl
	$(top_env) LEVEL_DIR=$(CURDIR)/$(TOP_FLOW) CHECK_LEVEL=halfbeak_mtp CHECK_DB=$(CURDIR)/$< CHECK_REPORT=$(CURDIR)/$@.new \
		$(call layout,scripts/check_floorplan.tcl,$(TOP_LAYOUT)/check_floorplan.log) \
		|| { cat $@.new $(TOP_LAYOUT)/check_floorplan.log | tail -40; exit 1; }
	mv $@.new $@
	cat $@

check-floorplan-top: $(TOP_LAYOUT)/check_floorplan.rpt

# Final database, netlist, parasitics and GDS for sign-off; the GDS takes in the sector layout
TOP_FINAL := $(TOP)/final

$(TOP_FINAL)/final.md5: FORCE $(TOP_LAYOUT)/5_4_eco.odb
	@$(call stamp,$@,$(TOP_FLOW)/final.tcl $(TOP_FLOW)/setup.tcl $(FLOW_LIB_FILES) $(TOP_SDC) $(TOP_SECTOR_LIBS) \
		$(TOOLS_FILES) $(TOP_LAYOUT)/5_4_eco.odb)

$(TOP_FINAL)/final.def: $(TOP_FINAL)/final.md5
	mkdir -p $(TOP_FINAL)
	$(top_env) FINAL_DIR=$(CURDIR)/$(TOP_FINAL) $(call layout,$(TOP_FLOW)/final.tcl,$(TOP_FINAL)/final.log) \
		|| { tail -20 $(TOP_FINAL)/final.log; exit 1; }

# The stream adds the sector's copies of the kit's cells to the kit's own, which draws each shared
# cell twice; the merge puts the sector's GDS in whole, each of its cells replacing the streamed one,
# and checks that every cell under the sector is the sector's own.
$(TOP_FINAL)/final.gds: $(TOP_FINAL)/final.def $(TOOLS_DIR)/gds.tcl $(TOP_SECTOR_GDS) flow/lib/merge_blocks.py
	GDS_LEFS=$(abspath $(TOP_SECTOR_LEF)) GDS_CELLS=$(abspath $(TOP_SECTOR_GDS)) \
		$(call stream_gds,$(CURDIR)/$(TOP_FINAL)/final.odb,$(CURDIR)/$(TOP_FINAL)/stream.gds,$(TOP_FINAL)/gds.log)
	$(PYTHON_EXE) flow/lib/merge_blocks.py $(TOP_FINAL)/stream.gds $@ $(TOP_SECTOR_GDS) > $(TOP_FINAL)/merge.log 2>&1 \
		|| { tail -20 $(TOP_FINAL)/merge.log; rm -f $@; exit 1; }

# Routed picture with the supply nets hidden, so that the sectors, the keep-out and the spine logic show
$(TOP_FINAL)/final.png: $(TOP_FINAL)/final.def $(TOP_FLOW)/picture.tcl
	PICTURE_DEF=$(CURDIR)/$(TOP_FINAL)/final.def PICTURE=$(CURDIR)/$@ SECTOR_LEF=$(abspath $(TOP_SECTOR_LEF)) \
		$(call picture,$(TOP_FLOW)/picture.tcl,$(TOP_FINAL)/picture.log)

final-top: $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.png

# Views of the top for the chip: abstract and a timing model for each corner, each in a session of
# its own
TOP_VIEWS := $(TOP)/views
TOP_CORNERS := slow typ fast
top_views_env = $(top_env) LEVEL_DIR=$(CURDIR)/$(TOP_FLOW) FINAL_DIR=$(CURDIR)/$(TOP_FINAL) VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS)

$(TOP_VIEWS)/halfbeak_mtp.lef: $(TOP_FINAL)/final.def $(TOP_FLOW)/abstract.tcl
	mkdir -p $(TOP_VIEWS)
	$(top_views_env) $(call layout,$(TOP_FLOW)/abstract.tcl,$(TOP_VIEWS)/abstract.log) \
		|| { tail -20 $(TOP_VIEWS)/abstract.log; exit 1; }

$(TOP_VIEWS)/halfbeak_mtp_%.lib: $(TOP_FINAL)/final.def $(TOP_FLOW)/views.tcl $(TOP_SECTOR_VIEWS)/mtp_sector_%.lib
	mkdir -p $(TOP_VIEWS)
	$(top_views_env) VIEW_CORNER=$* $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_VIEWS)/views_$*.log) \
		|| { tail -20 $(TOP_VIEWS)/views_$*.log; exit 1; }

.PHONY: views-top
views-top: $(TOP_VIEWS)/halfbeak_mtp.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/halfbeak_mtp_$(corner).lib)
