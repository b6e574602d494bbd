# slack of every constrained endpoint in one mode at one corner, in a session of its own as the sign-off times it
set platform $::env(PLATFORM_DIR)
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set sram_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C max}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C min}
}
lassign [dict get $views $corner] stdcell pad sram min_max
read_liberty $platform/lib/$stdcell.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pad.lib
read_liberty $::env(BUILD)/objects/lib/${sram_master}_$sram.lib
read_db $::env(FILL_DB)
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
read_sdc constraints/clary_bdm_$mode.sdc

# one row an endpoint: pin, check and slack in ns
set handle [open $::env(FILL_TABLE) w]
set rows 0
foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 10000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        continue
    }
    set pin [get_property $path_end endpoint]
    set role [string map {" " _} [$path_end check_role]]
    puts $handle [format "%s %s %.4f" [get_full_name $pin] $role $slack]
    incr rows
}
close $handle
puts "$rows endpoints in $mode at $corner"

# the worst path, for the record
report_checks -path_delay $min_max -format full_clock_expanded -fields {cap slew} -digits 3 > $::env(FILL_PATH)
