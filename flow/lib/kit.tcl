# IHP SG13G2 views and wire values, read by every layout step

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]

proc read_kit_views {{extra_lefs {}} {extra_libs {}}} {
    global tech_lef cell_lef sram_lef slow_libs
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lef $extra_lefs {
        read_lef $lef
    }
    foreach lib [concat $slow_libs $extra_libs] {
        read_liberty $lib
    }
}

proc set_kit_parasitics {} {
    global kit_platform
    source $kit_platform/setRC.tcl
}
