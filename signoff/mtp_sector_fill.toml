# Sector partition, release 1.3: release 1.2 with its own fill in the GDS, with the same limits
include = "signoff/mtp_sector.limits.toml"
design = "designs/mtp_sector.json"

[files]
synth = "build/mtp_sector/synth/netlist.v"
def = "build/mtp_sector_fill/final/final.def"
gds = "build/mtp_sector_fill/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtp_sector.sdc", "constraints/mtp_sector_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtp_sector_shift.sdc", "constraints/mtp_sector_shift_eco.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

# boundary budgets: each side of a sector port gets about half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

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

# slope and road index are read from the middle superpoint alone
[[allow]]
what = "unread_input"
names = ["trip_inner[4]", "trip_inner[5]", "trip_inner[6]", "trip_inner[7]", "trip_inner[8]", "trip_inner[9]",
         "trip_inner[10]", "trip_inner[11]", "trip_inner[12]", "trip_inner[13]", "trip_inner[14]", "trip_inner[15]",
         "trip_inner[16]", "trip_inner[17]",
         "trip_outer[4]", "trip_outer[5]", "trip_outer[6]", "trip_outer[7]", "trip_outer[8]", "trip_outer[9]",
         "trip_outer[10]", "trip_outer[11]", "trip_outer[12]", "trip_outer[13]", "trip_outer[14]", "trip_outer[15]",
         "trip_outer[16]", "trip_outer[17]"]
reason = "bits 17:4 of the inner and outer superpoints carry their slope and road index, which the sector does not use"

# Power at the peak: the sustained window of the workload run, with every slot
# valid and every SRAM read every cycle; the table load before it is left out.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# The fill stage draws in the GDS alone, so the database is release 1.2's as it stands. Sign-off
# refuses a start that is byte for byte the final layout, so the comparison is with release 1.1,
# as release 1.2's was, and check-fill-database shows release 1.2's files unchanged.
[frozen]
start = "build/mtp_sector_eco/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["spare_*"]
reason = "release 1.3 ships the database of release 1.2 unchanged, which added spare-cell clusters to the routed database of release 1.1; spare_* names the spares, their tie cells and tie nets, and the spare flip-flops count as new registers and clock sinks in logic and clock_tree (their clock pins are tied low)"

# Every data net is held to the constraints' transition limit of the corner, 0.80 ns at slow
[timing]
max_slew_ns = 0.80

# targets of release 1.1 kept: setup margin of about a tenth of the period, and hold no worse than release 1.0
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.80

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0895

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0895

# supply drop no worse than release 1.0
[[goal]]
figure = "ir_drop_pct"
max = 0.113

# against release 1.1: only the spares and their ties added, no cell moved, resized or removed, and no
# net routed again but the 88 tie nets
[[goal]]
figure = "cells_added"
max = 330

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 88
