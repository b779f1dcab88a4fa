# Release 1.3: fill shapes in the GDS of release 1.2's final layouts, whose databases stay as they are

FILL_SCRIPT := flow/fill/fill.py

# $(call fill_gds,IN_GDS,DEF,OUT_GDS,SETTINGS,REPORT,PROTECTED_NETS[,PARENT_ARGUMENTS])
fill_gds = $(PYTHON_EXE) $(FILL_SCRIPT) $(1) $(2) $(3) --settings $(4) --tech-lef $(TECH_LEF) --report $(5) --protect $(6) $(7) \
	> $(basename $(5)).log 2>&1 || { tail -20 $(basename $(5)).log; rm -f $(3); exit 1; }

# Nets that keep the clock nets' distance from fill: those on paths within a setup slack bound at slow,
# and those over a transition bound there, in release 1.2's own extraction, with the bounds of each
# level's settings (Implementation, Fill)
fill_setting = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])' $(1) $(2))
# $(call fill_protect,LEVEL,FINAL_DIR,SDC,EXTRA_LIBS,OUT)
fill_protect = PROTECT_SLACK_NS=$(call fill_setting,flow/fill/$(1).json,protect_slack_ns) \
	PROTECT_SLEW_NS=$(call fill_setting,flow/fill/$(1).json,protect_slew_ns) PROTECT_LEVEL=$(1) \
	PROTECT_NETLIST=$(2)/final.v PROTECT_SPEF=$(2)/final_slow.spef PROTECT_SDC="$(3)" PROTECT_LIBS="$(4)" PROTECT_OUT=$(5) \
	$(call layout,flow/fill/protect.tcl,$(5:.txt=.log)) || { tail -20 $(5:.txt=.log); rm -f $(5); exit 1; }

TOP_FILL := $(BUILD)/halfbeak_mtp_fill
TOP_FILL_FINAL := $(TOP_FILL)/final

# Sector
SECTOR_FILL := $(BUILD)/mtp_sector_fill
SECTOR_FILL_FINAL := $(SECTOR_FILL)/final

$(SECTOR_FILL_FINAL)/protect.md5: FORCE $(SECTOR_SPARES_FINAL)/final.def
	@$(call stamp,$@,flow/fill/protect.tcl flow/fill/mtp_sector.json $(SECTOR_SPARES_FINAL)/final.v \
		$(SECTOR_SPARES_FINAL)/final_slow.spef $(SECTOR_ECO_SDC))

$(SECTOR_FILL_FINAL)/protect.txt: $(SECTOR_FILL_FINAL)/protect.md5
	$(call fill_protect,mtp_sector,$(SECTOR_SPARES_FINAL),$(SECTOR_ECO_SDC),,$@)

# The sector's abstract leaves TopMetal1 open, and the top routes over the sectors there, so the
# sector's fill keeps its spacing from the top's own shapes over and near each of the four copies, on
# every metal layer: those of the top's final GDS before fill, classed by the top's database and its
# guarded nets. The top's layout reads only the sector's abstract, so this order makes no loop.
SECTOR_FILL_PARENT = --parent-gds $(TOP_SPARES_FINAL)/final.gds --parent-def $(TOP_SPARES_FINAL)/final.def \
	--parent-protect $(TOP_FILL_FINAL)/protect.txt

$(SECTOR_FILL_FINAL)/fill.md5: FORCE $(SECTOR_SPARES_FINAL)/final.gds $(SECTOR_FILL_FINAL)/protect.txt \
		$(TOP_SPARES_FINAL)/final.gds $(TOP_FILL_FINAL)/protect.txt
	@$(call stamp,$@,$(FILL_SCRIPT) flow/fill/mtp_sector.json $(SECTOR_SPARES_FINAL)/final.gds $(SECTOR_SPARES_FINAL)/final.def \
		$(SECTOR_FILL_FINAL)/protect.txt $(TOP_SPARES_FINAL)/final.gds $(TOP_SPARES_FINAL)/final.def $(TOP_FILL_FINAL)/protect.txt)

$(SECTOR_FILL_FINAL)/final.gds: $(SECTOR_FILL_FINAL)/fill.md5
	$(call fill_gds,$(SECTOR_SPARES_FINAL)/final.gds,$(SECTOR_SPARES_FINAL)/final.def,$@,flow/fill/mtp_sector.json,$(SECTOR_FILL_FINAL)/fill.json,$(SECTOR_FILL_FINAL)/protect.txt,$(SECTOR_FILL_PARENT))

# the database of release 1.2, unchanged
$(SECTOR_FILL_FINAL)/final.%: $(SECTOR_SPARES_FINAL)/final.def
	mkdir -p $(SECTOR_FILL_FINAL)
	cp $(SECTOR_SPARES_FINAL)/final.$* $@

# Top: the sector's filled GDS put in whole, then the top's fill outside the sector instances

# The stream must carry the filled sector, since the merge takes only exact copies of a block's cells
$(TOP_FILL_FINAL)/stream.gds: $(TOP_SPARES_FINAL)/final.def $(SECTOR_FILL_FINAL)/final.gds $(TOOLS_DIR)/gds.tcl
	mkdir -p $(TOP_FILL_FINAL)
	GDS_LEFS=$(TOP_SPARES_LEFS) GDS_CELLS=$(abspath $(SECTOR_FILL_FINAL))/final.gds \
		$(call stream_gds,$(CURDIR)/$(TOP_SPARES_FINAL)/final.odb,$(CURDIR)/$@,$(TOP_FILL_FINAL)/gds.log)

$(TOP_FILL_FINAL)/merged.gds: $(TOP_FILL_FINAL)/stream.gds flow/lib/merge_blocks.py
	$(PYTHON_EXE) flow/lib/merge_blocks.py $< $@ $(SECTOR_FILL_FINAL)/final.gds > $(TOP_FILL_FINAL)/merge.log 2>&1 \
		|| { tail -20 $(TOP_FILL_FINAL)/merge.log; rm -f $@; exit 1; }

$(TOP_FILL_FINAL)/protect.md5: FORCE $(TOP_SPARES_FINAL)/final.def
	@$(call stamp,$@,flow/fill/protect.tcl flow/fill/halfbeak_mtp.json $(TOP_SPARES_FINAL)/final.v \
		$(TOP_SPARES_FINAL)/final_slow.spef $(TOP_ECO_SDC) $(SECTOR_SPARES_VIEWS)/mtp_sector_slow.lib)

$(TOP_FILL_FINAL)/protect.txt: $(TOP_FILL_FINAL)/protect.md5
	$(call fill_protect,halfbeak_mtp,$(TOP_SPARES_FINAL),$(TOP_ECO_SDC),$(SECTOR_SPARES_VIEWS)/mtp_sector_slow.lib,$@)

$(TOP_FILL_FINAL)/fill.md5: FORCE $(TOP_FILL_FINAL)/merged.gds $(TOP_FILL_FINAL)/protect.txt
	@$(call stamp,$@,$(FILL_SCRIPT) flow/fill/halfbeak_mtp.json $(TOP_FILL_FINAL)/merged.gds $(TOP_SPARES_FINAL)/final.def \
		$(TOP_FILL_FINAL)/protect.txt)

$(TOP_FILL_FINAL)/final.gds: $(TOP_FILL_FINAL)/fill.md5
	$(call fill_gds,$(TOP_FILL_FINAL)/merged.gds,$(TOP_SPARES_FINAL)/final.def,$@,flow/fill/halfbeak_mtp.json,$(TOP_FILL_FINAL)/fill.json,$(TOP_FILL_FINAL)/protect.txt)

$(TOP_FILL_FINAL)/final.%: $(TOP_SPARES_FINAL)/final.def
	mkdir -p $(TOP_FILL_FINAL)
	cp $(TOP_SPARES_FINAL)/final.$* $@

FILL_DATABASE := def odb v spef
.PHONY: fill-sector fill-top fill
fill-sector: $(SECTOR_FILL_FINAL)/final.gds $(foreach kind,$(FILL_DATABASE),$(SECTOR_FILL_FINAL)/final.$(kind))
fill-top: $(TOP_FILL_FINAL)/final.gds $(foreach kind,$(FILL_DATABASE),$(TOP_FILL_FINAL)/final.$(kind))
fill: fill-sector fill-top

# Pictures of each level's Metal2, drawn and fill
FILL_PICTURE_LAYER := Metal2
$(SECTOR_FILL_FINAL)/fill.png: $(SECTOR_FILL_FINAL)/final.gds flow/lib/picture_fill.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/lib/picture_fill.py $< $@ $(FILL_PICTURE_LAYER) 900

$(TOP_FILL_FINAL)/fill.png: $(TOP_FILL_FINAL)/final.gds flow/lib/picture_fill.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/lib/picture_fill.py $< $@ $(FILL_PICTURE_LAYER) 900

fill-sector: $(SECTOR_FILL_FINAL)/fill.png
fill-top: $(TOP_FILL_FINAL)/fill.png
