# Top level: the kit's density rules on the layout of a release
include = "signoff/halfbeak_mtp.limits.toml"
design = "design.json"
patience = 3

# release 1.2 by default, release 1.1 with -D stage=eco, and the filled layout of release 1.3 with -D stage=fill
[vars]
stage = "spares"

[files]
synth = "build/halfbeak_mtp/synth/netlist.v"
def = "build/halfbeak_mtp_$stage/final/final.def"
gds = "build/halfbeak_mtp_$stage/final/final.gds"

# The extra rules stay out, as in a release of over 10,000 cells. The release
# configurations run them on the same GDS files, and at the top they add about
# 20 minutes.
[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

# No report entry, so that a stage with no sector sign-off in build/ still runs. Without
# a passing sector run on this GDS there, the sector is checked inside, and the kit's SRAM
# pins give metal1_pin_Offgrid markers.
[[macro]]
name = "mtp_sector"
lef = "build/mtp_sector_$stage/views/mtp_sector.lef"
gds = "build/mtp_sector_$stage/final/final.gds"
