# Top level: implementation settings beside the locked limits
include = "signoff/halfbeak_mtp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/halfbeak_mtp/synth/netlist.v"
def = "build/halfbeak_mtp/final/final.def"
gds = "build/halfbeak_mtp/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/halfbeak_mtp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfbeak_mtp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

# six taps a rail from the pad ring on the TopMetal2 ring sides, north and south, in line with the
# west ring side, the centre channel and the east ring side
[power]
sources.VDD = [["TopMetal2", 55.24, 25.72], ["TopMetal2", 1542.20, 25.72], ["TopMetal2", 3047.48, 25.72],
               ["TopMetal2", 55.24, 2480.42], ["TopMetal2", 1542.20, 2480.42], ["TopMetal2", 3047.48, 2480.42]]
sources.VSS = [["TopMetal2", 155.24, 65.72], ["TopMetal2", 1560.20, 65.72], ["TopMetal2", 2947.48, 65.72],
               ["TopMetal2", 155.24, 2440.42], ["TopMetal2", 1560.20, 2440.42], ["TopMetal2", 2947.48, 2440.42]]

[[macro]]
name = "mtp_sector"
lef = "build/mtp_sector/views/mtp_sector.lef"
gds = "build/mtp_sector/final/final.gds"
lib = { slow = "build/mtp_sector/views/mtp_sector_slow.lib", typical = "build/mtp_sector/views/mtp_sector_typ.lib", fast = "build/mtp_sector/views/mtp_sector_fast.lib" }

# drivers and loads of every port: neighbouring blocks of the ASIC, not pads
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports while scan is idle: half the period of their chain's clock on each side
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.158]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.158]

# scan shift at 40 ns: half the period on each side of the pins
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
