# Release 1.2: spare-cell clusters on the routed databases of release 1.1, with their tie nets routed
# alone and every existing wire held, then the GDS, pictures and views of what it ships

SPARES_LIB := flow/eco/spares.tcl
SPARE_INPUTS := $(SPARES_LIB) flow/eco/rails.tcl flow/eco/spares_route.tcl scripts/spare_clusters.py scripts/splice_nets.py \
	$(TOOLS_DIR)/spare_avoid.py

# $(call spare_stage,SPARES_DIR,START_FINAL_DIR,FLOW_DIR,ENV,CLUSTERS,DENSE_MODULES,EXTRA_LEFS,ROUTE_LAYERS,INPUTS,CLUSTER_OPTIONS,UNCOUNTED)
define spare_stage
$(1)/layout/clusters.txt: $(2)/final.def scripts/spare_clusters.py
	mkdir -p $(1)/layout
	python3 scripts/spare_clusters.py $(2)/final.def --lef $(CELL_LEF) --clusters $(5) --dense $(6) \
		$(10) $(if $(11),--uncounted $(foreach glob,$(11),'$(glob)')) --out $$@ > $$@.log || { cat $$@.log; exit 1; }

$(1)/layout/7_1_spares.md5: FORCE $(1)/layout/clusters.txt $(2)/final.odb
	@$$(call stamp,$$@,$(3)/spares.tcl $(SPARE_INPUTS) $(9) $(1)/layout/clusters.txt $(2)/final.odb)

# The router's pin access can shut in a pin that the placement's own test passed. Each such cell is
# placed again clear of its place, for up to six tries.
$(1)/layout/7_2_route.def: $(1)/layout/7_1_spares.md5 flow/eco/spares_route.tcl $(TOOLS_DIR)/spare_avoid.py $(7)
	rm -f $(1)/layout/avoid.txt && touch $(1)/layout/avoid.txt
	for try in 1 2 3 4 5 6; do \
	    $(4) SPARES_LIB=$(CURDIR)/$(SPARES_LIB) SPARES_START=$(CURDIR)/$(2)/final.odb \
	        SPARE_CLUSTERS=$(CURDIR)/$(1)/layout/clusters.txt SPARES_OUT=$(CURDIR)/$(1)/layout/7_1_spares \
	        SPARE_AVOID=$(CURDIR)/$(1)/layout/avoid.txt \
	        $$(call layout,$(3)/spares.tcl,$(1)/layout/7_1_spares.log) || { tail -20 $(1)/layout/7_1_spares.log; exit 1; }; \
	    if ROUTE_LEFS="$(7)" ROUTE_DEF=$(CURDIR)/$(1)/layout/7_1_spares.def ROUTE_OUT=$(CURDIR)/$(1)/layout/7_2_route \
	        ROUTE_LAYERS=$(8) $$(call layout,flow/eco/spares_route.tcl,$(1)/layout/7_2_route.log); then exit 0; fi; \
	    python3 $(TOOLS_DIR)/spare_avoid.py $(1)/layout/7_2_route.log $(1)/layout/7_1_spares.def >> $(1)/layout/avoid.txt \
	        || { tail -20 $(1)/layout/7_2_route.log; exit 1; }; \
	    echo "try $$$$try: cells placed again for pin access: $$$$(wc -l < $(1)/layout/avoid.txt)"; \
	done; \
	tail -20 $(1)/layout/7_2_route.log; exit 1

$(1)/layout/7_1_spares.def: $(1)/layout/7_2_route.def

$(1)/layout/7_3_splice.def: $(1)/layout/7_1_spares.def $(1)/layout/7_2_route.def scripts/splice_nets.py
	python3 scripts/splice_nets.py $(1)/layout/7_1_spares.def $(1)/layout/7_2_route.def $$@ --nets 'spare_*_low_*'

$(1)/final/final.spef: $(1)/layout/7_3_splice.def flow/eco/extract.tcl $(7)
	mkdir -p $(1)/final
	$$(call extract_spef,$(1)/layout/7_3_splice.def,$$@,$(7))

$(1)/final/final.md5: FORCE $(1)/layout/7_3_splice.def $(1)/final/final.spef
	@$$(call stamp,$$@,$(3)/spares_final.tcl $(ECO_LIB) $(SPARES_LIB) $(9) $(1)/layout/7_3_splice.def $(1)/final/final.spef)

$(1)/final/final.def: $(1)/final/final.md5
	$(4) ECO_LIB=$(CURDIR)/$(ECO_LIB) SPARES_LIB=$(CURDIR)/$(SPARES_LIB) SPARES_DEF=$(CURDIR)/$(1)/layout/7_3_splice.def \
		FINAL_DIR=$(CURDIR)/$(1)/final $$(call layout,$(3)/spares_final.tcl,$(1)/final/final.log) \
		|| { tail -20 $(1)/final/final.log; exit 1; }

$(1)/final/final.odb $(1)/final/final.v: $(1)/final/final.def
endef

# Sector: clusters denser in the reciprocal, the interpolation and the BIST control
SECTOR_SPARES := $(BUILD)/mtp_sector_spares
SECTOR_SPARES_FINAL := $(SECTOR_SPARES)/final
SECTOR_SPARES_VIEWS := $(SECTOR_SPARES)/views
sector_spares_env = $(sector_env) BUILD_DIR=$(CURDIR)/$(SECTOR_SPARES)/layout SDC_FILE="$(addprefix $(CURDIR)/,$(SECTOR_ECO_SDC))"

# The top's rounds and the spare stage name the sector's views by their absolute paths
$(abspath $(SECTOR_ECO_VIEWS))/mtp_sector.lef: $(SECTOR_ECO_VIEWS)/mtp_sector.lef
$(abspath $(SECTOR_SPARES_VIEWS))/mtp_sector.lef: $(SECTOR_SPARES_VIEWS)/mtp_sector.lef

$(eval $(call spare_stage,$(SECTOR_SPARES),$(SECTOR_ECO_FINAL),$(SECTOR_FLOW),$(sector_spares_env),22,u_recip u_interp u_bist,,Metal2-Metal4,$(SECTOR_ECO_INPUTS),--weight 1.5))

$(SECTOR_SPARES_FINAL)/final.gds: $(SECTOR_SPARES_FINAL)/final.def $(TOOLS_DIR)/gds.tcl
	$(call stream_gds,$(CURDIR)/$(SECTOR_SPARES_FINAL)/final.odb,$(CURDIR)/$@,$(SECTOR_SPARES_FINAL)/gds.log)

$(SECTOR_SPARES_FINAL)/final.png: $(SECTOR_SPARES_FINAL)/final.gds $(SECTOR_SPARES_FINAL)/final.def flow/lib/picture_layout.py
	$(PYTHON_EXE) flow/lib/picture_layout.py $< $@ 900 $(SECTOR_SPARES_FINAL)/final.def

sector_spares_views_env = $(sector_spares_env) FINAL_DIR=$(CURDIR)/$(SECTOR_SPARES_FINAL) VIEWS_DIR=$(CURDIR)/$(SECTOR_SPARES_VIEWS)

$(SECTOR_SPARES_VIEWS)/mtp_sector.lef: $(SECTOR_SPARES_FINAL)/final.def $(SECTOR_FLOW)/abstract.tcl
	mkdir -p $(SECTOR_SPARES_VIEWS)
	$(sector_spares_views_env) $(call layout,$(SECTOR_FLOW)/abstract.tcl,$(SECTOR_SPARES_VIEWS)/abstract.log)

$(SECTOR_SPARES_VIEWS)/mtp_sector_%.lib: $(SECTOR_SPARES_FINAL)/final.def $(SECTOR_FLOW)/views.tcl
	mkdir -p $(SECTOR_SPARES_VIEWS)
	$(sector_spares_views_env) VIEW_CORNER=$* $(call layout,$(SECTOR_FLOW)/views.tcl,$(SECTOR_SPARES_VIEWS)/views_$*.log)

$(SECTOR_SPARES_VIEWS)/mtp_sector.v $(SECTOR_SPARES_VIEWS)/mtp_sector.spef: $(SECTOR_SPARES_FINAL)/final.def
	mkdir -p $(SECTOR_SPARES_VIEWS)
	cp $(SECTOR_SPARES_FINAL)/final.v $(SECTOR_SPARES_VIEWS)/mtp_sector.v
	cp $(SECTOR_SPARES_FINAL)/final.spef $(SECTOR_SPARES_VIEWS)/mtp_sector.spef

.PHONY: spares-sector views-spares-sector
spares-sector: $(SECTOR_SPARES_FINAL)/final.gds $(SECTOR_SPARES_FINAL)/final.png
views-spares-sector: $(SECTOR_SPARES_VIEWS)/mtp_sector.lef $(foreach corner,$(SECTOR_CORNERS),$(SECTOR_SPARES_VIEWS)/mtp_sector_$(corner).lib) \
	$(SECTOR_SPARES_VIEWS)/mtp_sector.v $(SECTOR_SPARES_VIEWS)/mtp_sector.spef $(SECTOR_SPARES_FINAL)/final.gds

# Top, on the sector views of release 1.2: clusters denser in the ranking, the window table, the
# register port and the BIST control
TOP_SPARES := $(BUILD)/halfbeak_mtp_spares
TOP_SPARES_FINAL := $(TOP_SPARES)/final
TOP_SPARES_VIEWS := $(TOP_SPARES)/views
TOP_SPARES_LEFS := $(abspath $(SECTOR_SPARES_VIEWS))/mtp_sector.lef
TOP_SPARES_SECTOR_LIBS := $(SECTOR_SPARES_VIEWS)/mtp_sector_slow.lib $(SECTOR_SPARES_VIEWS)/mtp_sector_fast.lib
top_spares_env = $(top_env) LEVEL_DIR=$(CURDIR)/$(TOP_FLOW) BUILD_DIR=$(CURDIR)/$(TOP_SPARES)/layout \
	SDC_FILE="$(addprefix $(CURDIR)/,$(TOP_ECO_SDC))" SECTOR_LEF=$(TOP_SPARES_LEFS) \
	SECTOR_LIB=$(abspath $(SECTOR_SPARES_VIEWS))/mtp_sector_slow.lib SECTOR_VIEWS=$(abspath $(SECTOR_SPARES_VIEWS))
TOP_SPARES_INPUTS = $(TOP_FLOW)/setup.tcl $(FLOW_LIB_FILES) $(TOP_ECO_SDC) $(SECTOR_SPARES_VIEWS)/mtp_sector.lef \
	$(TOP_SPARES_SECTOR_LIBS) $(TOOLS_FILES)
TOP_SPARE_DENSE := u_sorter u_sort4 u_window_table u_reg_port u_reg_core

# The clock pins' input buffers stand with the trunk in the centre channel, 800 um south of the
# spine, where no spare may stand, and no logic change would use a spare there
TOP_SPARE_UNCOUNTED := clk_pin* reg_clk_pin*

$(eval $(call spare_stage,$(TOP_SPARES),$(TOP_ECO_FINAL),$(TOP_FLOW),$(top_spares_env),40,$(TOP_SPARE_DENSE),$(TOP_SPARES_LEFS),Metal2-Metal4,$(TOP_SPARES_INPUTS),--weight 1.25 --roomless-weight 0.7,$(TOP_SPARE_UNCOUNTED)))

$(TOP_SPARES)/layout/7_1_spares.md5: $(SECTOR_SPARES_VIEWS)/mtp_sector.lef $(TOP_SPARES_SECTOR_LIBS)

# GDS with the sector's GDS of release 1.2 put in whole
$(TOP_SPARES_FINAL)/final.gds: $(TOP_SPARES_FINAL)/final.def $(TOOLS_DIR)/gds.tcl $(SECTOR_SPARES_FINAL)/final.gds flow/lib/merge_blocks.py
	GDS_LEFS=$(TOP_SPARES_LEFS) GDS_CELLS=$(abspath $(SECTOR_SPARES_FINAL))/final.gds \
		$(call stream_gds,$(CURDIR)/$(TOP_SPARES_FINAL)/final.odb,$(CURDIR)/$(TOP_SPARES_FINAL)/stream.gds,$(TOP_SPARES_FINAL)/gds.log)
	$(PYTHON_EXE) flow/lib/merge_blocks.py $(TOP_SPARES_FINAL)/stream.gds $@ $(SECTOR_SPARES_FINAL)/final.gds > $(TOP_SPARES_FINAL)/merge.log 2>&1 \
		|| { tail -20 $(TOP_SPARES_FINAL)/merge.log; rm -f $@; exit 1; }

$(TOP_SPARES_FINAL)/final.png: $(TOP_SPARES_FINAL)/final.gds $(TOP_SPARES_FINAL)/final.def flow/lib/picture_layout.py
	$(PYTHON_EXE) flow/lib/picture_layout.py $< $@ 900 $(TOP_SPARES_FINAL)/final.def

top_spares_views_env = $(top_spares_env) FINAL_DIR=$(CURDIR)/$(TOP_SPARES_FINAL) VIEWS_DIR=$(CURDIR)/$(TOP_SPARES_VIEWS)

$(TOP_SPARES_VIEWS)/halfbeak_mtp.lef: $(TOP_SPARES_FINAL)/final.def $(TOP_FLOW)/abstract.tcl
	mkdir -p $(TOP_SPARES_VIEWS)
	$(top_spares_views_env) $(call layout,$(TOP_FLOW)/abstract.tcl,$(TOP_SPARES_VIEWS)/abstract.log) \
		|| { tail -20 $(TOP_SPARES_VIEWS)/abstract.log; exit 1; }

$(TOP_SPARES_VIEWS)/halfbeak_mtp_%.lib: $(TOP_SPARES_FINAL)/final.def $(TOP_FLOW)/views.tcl $(SECTOR_SPARES_VIEWS)/mtp_sector_%.lib
	mkdir -p $(TOP_SPARES_VIEWS)
	$(top_spares_views_env) VIEW_CORNER=$* $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_SPARES_VIEWS)/views_$*.log) \
		|| { tail -20 $(TOP_SPARES_VIEWS)/views_$*.log; exit 1; }

.PHONY: spares-top views-spares-top spares
spares-top: $(TOP_SPARES_FINAL)/final.gds $(TOP_SPARES_FINAL)/final.png
views-spares-top: $(TOP_SPARES_VIEWS)/halfbeak_mtp.lef $(foreach corner,$(TOP_CORNERS),$(TOP_SPARES_VIEWS)/halfbeak_mtp_$(corner).lib)
spares: spares-sector spares-top
