# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, parasitics, constraints and pin order

HANDOFF := $(BUILD)/handoff

# $(call pin_order,DATABASE,OUTPUT)
pin_order = PIN_ORDER=$(CURDIR)/$(2) PIN_DB=$(CURDIR)/$(1) $(call layout,scripts/pin_order_of.tcl,$(2).log)

$(HANDOFF)/mtp_sector/mtp_sector.pins: $(SECTOR_FINAL)/final.odb scripts/pin_order.tcl scripts/pin_order_of.tcl
	mkdir -p $(dir $@)
	$(call pin_order,$<,$@)

handoff-sector: views-sector $(HANDOFF)/mtp_sector/mtp_sector.pins
	mkdir -p $(HANDOFF)/mtp_sector
	cp $(SECTOR_FINAL)/final.gds $(HANDOFF)/mtp_sector/mtp_sector.gds
	cp $(SECTOR_VIEWS)/mtp_sector.lef $(SECTOR_VIEWS)/mtp_sector_*.lib $(HANDOFF)/mtp_sector/
	cp $(SECTOR_FINAL)/final.v $(HANDOFF)/mtp_sector/mtp_sector.v
	cp $(SECTOR_FINAL)/final.spef $(HANDOFF)/mtp_sector/mtp_sector.spef
	cp constraints/mtp_sector.sdc constraints/mtp_sector_shift.sdc $(HANDOFF)/mtp_sector/

.PHONY: handoff handoff-sector
handoff: handoff-sector

# The top: its pin order needs the sector's abstract beside the kit's views
$(HANDOFF)/halfbeak_mtp/halfbeak_mtp.pins: $(TOP_FINAL)/final.def scripts/pin_order.tcl scripts/pin_order_of.tcl
	mkdir -p $(dir $@)
	PIN_EXTRA_LEFS=$(abspath $(TOP_SECTOR_LEF)) $(call pin_order,$(TOP_FINAL)/final.odb,$@)

handoff-top: $(TOP_FINAL)/final.gds views-top $(HANDOFF)/halfbeak_mtp/halfbeak_mtp.pins
	mkdir -p $(HANDOFF)/halfbeak_mtp
	cp $(TOP_FINAL)/final.gds $(HANDOFF)/halfbeak_mtp/halfbeak_mtp.gds
	cp $(TOP_VIEWS)/halfbeak_mtp.lef $(TOP_VIEWS)/halfbeak_mtp_*.lib $(HANDOFF)/halfbeak_mtp/
	cp $(TOP_FINAL)/final.v $(HANDOFF)/halfbeak_mtp/halfbeak_mtp.v
	cp $(TOP_FINAL)/final.spef $(HANDOFF)/halfbeak_mtp/halfbeak_mtp.spef
	cp constraints/halfbeak_mtp.sdc constraints/halfbeak_mtp_shift.sdc $(HANDOFF)/halfbeak_mtp/

.PHONY: handoff-top
handoff: handoff-top
