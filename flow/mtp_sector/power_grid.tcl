# mtp_sector power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps as the supply pins

source $::env(LEVEL_DIR)/setup.tcl
load_stage 2_2_scan_swap

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# TopMetal1 straps run north to south and are the sector's supply pins, which the top reaches from
# TopMetal2. The rails join them by via stacks, which leave Metal2 to Metal5 free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# SRAM grid
# The macros' supply pins stand upright on Metal4, so horizontal Metal5 straps cross them densely
# enough to meet each pin several times, including the VDD! pins that end 38.8 um from the pin edge.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_layer]

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_3_power_grid
