# IHP SG13G2 views and wire values, read by every layout step

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

# Standard cells as the flow platform ships them, which sign-off reads too. The kit's own technology
# LEF names its via rules otherwise, so a DEF written with it does not load there.
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set sram_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list \
    $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]

# Liberty of each corner: standard cells, then the SRAM
set corner_libs [dict create \
    slow [list $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ [list $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit_ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

# A step that sets ::timing_corners (for example {slow fast}) is timed at each of them;
# others read the slow corner alone.
proc read_kit_views {{extra_lefs {}} {extra_libs {}}} {
    global tech_lef cell_lef sram_lef slow_libs corner_libs
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lef $extra_lefs {
        read_lef $lef
    }
    if {![info exists ::timing_corners]} {
        foreach lib [concat $slow_libs $extra_libs] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib [concat [dict get $corner_libs $corner] $extra_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_kit_parasitics {} {
    global kit_platform
    source $kit_platform/setRC.tcl
}
