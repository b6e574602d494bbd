source flow/view_corners.tcl
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
set_thread_count $::env(THREADS)

read_db $build/final/clary_bdm.odb

# parasitics of the corner
# the kit's own min, nom and max rules read 2.5 times the capacitance of its calibrated nominal rules on this chip,
# so only their spread (12% on capacitance, 2% on resistance) is applied to the calibrated extraction
set rc_factors {
    slow_1p08V_125C {1.02 1.12}
    typ_1p20V_25C {1.0 1.0}
    fast_1p32V_m40C {0.98 0.88}
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
lassign [dict get $rc_factors $corner] res_factor cap_factor
adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor
write_spef $views/clary_bdm_$corner.spef

# timing model
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_sdc $build/objects/views/clary_bdm_func_model.sdc
read_spef $views/clary_bdm_$corner.spef
set model $build/objects/views/clary_bdm_$corner.lib
write_timing_model -library_name clary_bdm_$corner -cell_name clary_bdm $model

# write_timing_model gives the supply ports as plain inputs, so they are made pg pins at the voltages of the
# corner's io library
set source [open [lindex [corner_libs $corner] 1]]
set pad_lib [read $source]
close $source
set source [open $model]
set text [read $source]
close $source
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp "voltage_map \\(\\s*[string tolower $name]\\s*,\\s*(\[0-9.\]+)\\s*\\)" $pad_lib -> volts]} {
        error "no voltage for $name in the io library"
    }
    append voltage_maps "  voltage_map ($name, $volts);\n"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    if {[regsub "    pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text] != 1} {
        error "supply pin $name not found in the timing model"
    }
}
if {[regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text] != 1} {
    error "no nom_voltage in the timing model"
}
set target [open $views/clary_bdm_$corner.lib w]
puts -nonewline $target $text
close $target
