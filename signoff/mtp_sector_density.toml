# Sector partition: the kit's density rules on the layout of a release
include = "signoff/mtp_sector.limits.toml"
design = "designs/mtp_sector.json"

# release 1.2 by default, release 1.1 with -D stage=eco, and the filled layout of release 1.3 with -D stage=fill
[vars]
stage = "spares"

[files]
synth = "build/mtp_sector/synth/netlist.v"
def = "build/mtp_sector_$stage/final/final.def"
gds = "build/mtp_sector_$stage/final/final.gds"

# The extra rules stay out, as in a release of over 10,000 cells. The release
# configurations run them on the same GDS files.
[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]
