# Probes of the two items of signoff/pending whose reason starts with 'tool:', apart from the release.
# Each writes a copy of a release 1.3 configuration under $(BUILD)/probes, runs the sign-off command
# on it with its own --out, and keeps the command's output. A probe passes when the command judged
# the copy, whatever its verdict; runs/tool_probes.rst gives the outcomes.
PROBES := $(BUILD)/probes

# The configuration of LEVEL's release 1.3 run with the path of one key replaced
# $(call probe_config,LEVEL,NAME,KEY,PATH)
probe_config = mkdir -p $(PROBES) && \
	sed -e 's|^include = \(.*\)|include = \1\nname = "$(2)"|' -e 's|^$(3) = .*|$(3) = "$(4)"|' \
		signoff/$(1)_fill.toml > $(PROBES)/$(2).toml.new && \
	test "$$(grep -c '^$(3) = ' $(PROBES)/$(2).toml.new)" = 1 && grep -qx '$(3) = "$(4)"' $(PROBES)/$(2).toml.new && \
	mv $(PROBES)/$(2).toml.new $(PROBES)/$(2).toml

# A probe passes when the command read the copy and judged every check asked for
# $(call probe_run,NAME,CHECKS)
probe_run = signoff run $(PROBES)/$(1).toml --only $(2) --out $(BUILD)/signoff/probe_$(1) > $(PROBES)/$(1).log 2>&1; \
	tail -n 1 $(PROBES)/$(1).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL) $(1) ' \
		|| { tail -20 $(PROBES)/$(1).log; echo "probe $(1): no verdict on the configuration"; exit 1; }; \
	for check in $(subst $(comma), ,$(2)); do \
		grep -Eq "^(PASS|FAIL|ERROR) +$$check " $(PROBES)/$(1).log || { echo "probe $(1): no line for $$check"; exit 1; }; \
	done; \
	grep -v '^signoff ' $(PROBES)/$(1).log

# Fill written into a copy of the database as special wiring: does sign-off extract it? On VSS
# (fill_db) and on a floating net of its own (fill_float)
# $(call fill_db_probe,LEVEL,DEF,EXTRA_LEFS,RC_DIR,KIND,NET)
define fill_db_probe
$(PROBES)/$(1)_$(5).def: $(2) $(4)/boxes.txt flow/fill/fill_def.tcl
	mkdir -p $(PROBES)
	EXTRACT_DEF=$(abspath $(2)) EXTRACT_LEFS="$(3)" FILL_BOXES=$(abspath $(4))/boxes.txt FILL_NET=$(6) \
		FILL_DEF_OUT=$(abspath $$@) $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit flow/fill/fill_def.tcl \
		> $(PROBES)/$(1)_$(5).log 2>&1 || { tail -20 $(PROBES)/$(1)_$(5).log; rm -f $$@; exit 1; }
	grep -h "^fill boxes" $(PROBES)/$(1)_$(5).log

probe-$(5)-$(1): $(PROBES)/$(1)_$(5).def
	$$(call probe_config,$(1),$(1)_$(5)_run,def,$(PROBES)/$(1)_$(5).def)
	$$(call probe_run,$(1)_$(5)_run,parasitics$$(comma)slack$$(comma)electrical$$(comma)grid)
endef

define frozen_probe
# Release 1.3's frozen check against release 1.2's final database, which is its own
probe-frozen-$(1): $(BUILD)/$(1)_spares/final/final.def $(BUILD)/$(1)_fill/final/final.def
	$$(call probe_config,$(1),$(1)_frozen_1_2,start,$(BUILD)/$(1)_spares/final/final.def)
	$$(call probe_run,$(1)_frozen_1_2,frozen)
endef
comma := ,
fill_net.fill_db := VSS
fill_net.fill_float := fill_float

$(foreach kind,fill_db fill_float,\
$(eval $(call fill_db_probe,mtp_sector,$(FILL_SECTOR_DEF),,$(FILL_SECTOR_RC),$(kind),$(fill_net.$(kind))))\
$(eval $(call fill_db_probe,halfbeak_mtp,$(FILL_TOP_DEF),$(FILL_TOP_LEFS),$(FILL_TOP_RC),$(kind),$(fill_net.$(kind)))))
$(foreach level,mtp_sector halfbeak_mtp,$(eval $(call frozen_probe,$(level))))

# The sector's probes first: the top's read the sector's views
PROBE_TARGETS := $(foreach level,mtp_sector halfbeak_mtp,probe-frozen-$(level) probe-fill_db-$(level) probe-fill_float-$(level))
tool-probes: $(SECTOR_SIGNED) $(TOP_SIGNED)
	$(MAKE) $(PROBE_TARGETS)
.PHONY: tool-probes $(PROBE_TARGETS)
