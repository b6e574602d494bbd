source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_3_eco

set final $build/final
file mkdir $final

# layout, written before extraction, which drops the router's patches
write_db $final/clary_bdm.odb
write_def $final/clary_bdm.def
write_verilog $final/clary_bdm.v
exec python3 flow/merge_gds.py $final/clary_bdm.def $final/clary_bdm_unfilled.gds >@ stdout 2>@ stderr

# seal ring and fill, with the kit's seal ring cell, which needs its klayout setup
exec env PDK=ihp-sg13g2 KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
    -r flow/seal_fill.py -rd gds_in=$final/clary_bdm_unfilled.gds -rd gds_out=$final/clary_bdm.gds >@ stdout 2>@ stderr
exec python3 flow/layout_image.py $final/clary_bdm.def $final/clary_bdm.png --boundary $final/clary_bdm_boundary.png \
    >@ stdout 2>@ stderr

# parasitics of the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/clary_bdm.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final/clary_bdm.spef
}

# timing, with the soft outputs left to the sessions of one corner below
set soft_outputs [get_ports {out_soft[*] out_valid}]
set_false_path -to $soft_outputs
set handle [open $reports/final_slack.txt w]
foreach corner {slow fast} {
    foreach {check min_max} {setup max hold min} {
        puts $handle [format "%-5s %-5s wns %7.3f tns %9.3f" $corner $check \
            [sta::worst_slack -corner $corner -$min_max] [sta::total_negative_slack -corner $corner -$min_max]]
    }
}
close $handle
puts [exec cat $reports/final_slack.txt]
report_clock_skew -digits 3 > $reports/final_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew capacitance} \
    -format full_clock_expanded -digits 3 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew capacitance} \
    -format full_clock_expanded -digits 3 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
utl::teeStringBegin
report_design_area
set handle [open $reports/final_area.txt w]
puts $handle [utl::teeStringEnd]
close $handle
unset_path_exceptions -to $soft_outputs


foreach corner {slow fast} {
    set ::env(TIMING_CORNER) $corner
    exec openroad -no_init -exit flow/corner_timing.tcl > $build/logs/6_timing_$corner.log 2>@ stderr
}
