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
