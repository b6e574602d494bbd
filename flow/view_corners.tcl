set sram_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# io and sram views of each corner
# the sram has no -40 C view, so the fast corner takes its -55 C one
set view_corners {
    slow_1p08V_125C {sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc corner_libs {corner} {
    global kit_libs sram_master
    lassign [dict get $::view_corners $corner] pad sram
    return [list \
        $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
        $kit_libs/sg13g2_io/lib/$pad.lib \
        $kit_libs/sg13g2_sram/lib/${sram_master}_$sram.lib]
}
