# Parasitics of a routed layout by OpenROAD's extraction from its DEF, which is how sign-off extracts
# them. The layout tool's own extraction gave a long sector net a third of the resistance that
# sign-off found (814 against 2,358 ohms), and so judged its transition at 0.57 ns where sign-off
# read 0.90.

source $::env(FLOW_LIB)/kit.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
