# gatesyn script for one level; tools.mk passes the settings in the environment

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Scan flops are left for scan insertion, and clock gates only come from the wrapper
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)

# Registers as written, never stored inverted, so that equivalence and the sign-off RTL check pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# 5% more late derate than layout has, for what placement will lose
set_layout_estimate -figures {derate 0.05}

foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

synthesize -effort high -stages $out/stages

write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
