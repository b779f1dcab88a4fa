# Top level, release 1.3: release 1.2 with its own fill in the GDS outside the sector instances, on the sector's views of release 1.3, with the same limits
include = "signoff/halfbeak_mtp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/halfbeak_mtp/synth/netlist.v"
def = "build/halfbeak_mtp_fill/final/final.def"
gds = "build/halfbeak_mtp_fill/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/halfbeak_mtp.sdc", "constraints/halfbeak_mtp_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfbeak_mtp_shift.sdc", "constraints/halfbeak_mtp_shift_eco.sdc"]

# DRC of the top runs the kit's main and extra rules, although the top has over 10,000 cells, where a
# release would leave the extra ones out; they add about 20 minutes to the run.

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

# six taps a rail from the pad ring on the TopMetal2 ring sides, north and south, in line with the
# west ring side, the centre channel and the east ring side
[power]
# activity over the sustained window of the workload run: every sector fed every cycle and
# every SRAM read every cycle, the peak that the supply limits refer to
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 55.24, 25.72], ["TopMetal2", 1542.20, 25.72], ["TopMetal2", 3047.48, 25.72],
               ["TopMetal2", 55.24, 2480.42], ["TopMetal2", 1542.20, 2480.42], ["TopMetal2", 3047.48, 2480.42]]
sources.VSS = [["TopMetal2", 155.24, 65.72], ["TopMetal2", 1560.20, 65.72], ["TopMetal2", 2947.48, 65.72],
               ["TopMetal2", 155.24, 2440.42], ["TopMetal2", 1560.20, 2440.42], ["TopMetal2", 2947.48, 2440.42]]

[[macro]]
name = "mtp_sector"
lef = "build/mtp_sector_fill/views/mtp_sector.lef"
gds = "build/mtp_sector_fill/final/final.gds"
lib = { slow = "build/mtp_sector_fill/views/mtp_sector_slow.lib", typical = "build/mtp_sector_fill/views/mtp_sector_typ.lib", fast = "build/mtp_sector_fill/views/mtp_sector_fast.lib" }
report = "build/signoff/mtp_sector_fill/report.json"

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
hold = { scan_en = 0, scan_mode = 0, "u_sector*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; top stitching feeds each sector scan input from the last flop of a top segment, and with scan_en low no sector flop selects it"

# register port crossing: a four-phase handshake of two levels, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge_level", "u_reg_port.request_level"]
reason = "request and acknowledge levels of the four-phase handshake"

# the holding registers stay still while the other side takes them on its synchronized level
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_wdata", "u_reg_port.hold_write", "u_reg_port.hold_addr"]
to = ["u_reg_core.cfg_wdata", "u_reg_core.access_write", "u_reg_core.access_addr"]
reason = "register-side holding registers, taken by the core once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "core-side read data, taken by the register side once the synchronized acknowledge is seen"

# resets: each pin into its own domain's synchronizer, and each synchronized reset into the other
# domain's two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_n"]
reason = "core reset pin, asserted and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.stage_n"]
reason = "register reset pin, asserted and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_n[1]", "u_register_reset.stage_n[1]"]
reason = "each domain's synchronized reset reaches the other only through a two-flop synchronizer"

# The fill stage draws in the GDS alone, so the database is release 1.2's as it stands. Sign-off
# refuses a start that is byte for byte the final layout, so the comparison is with release 1.1,
# as release 1.2's was, and check-fill-database shows release 1.2's files unchanged.
[frozen]
start = "build/halfbeak_mtp_eco/final/final.def"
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
min = 0.1015

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.1015

# supply drop no worse than release 1.0
[[goal]]
figure = "ir_drop_pct"
max = 0.788

# against release 1.1: only the spares and their ties added, no cell moved, resized or removed, and no
# net routed again but the 170 tie nets
[[goal]]
figure = "cells_added"
max = 610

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
max = 170
