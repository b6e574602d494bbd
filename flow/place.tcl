source flow/setup.tcl
load_stage 3_1_global
source flow/spares.tcl

estimate_parasitics -placement
check_constraints

# electrical repair and legal rows
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies
check_power_grid -net VDD -error_file $reports/place_vdd.rpt
check_power_grid -net VSS -error_file $reports/place_vss.rpt

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -max -digits 3 >> $reports/place_wns.txt
puts [exec cat $reports/place_wns.txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew capacitance} \
    -format full_clock_expanded -digits 3 > $reports/place_paths.txt
utl::teeStringBegin
report_design_area
set handle [open $reports/place_area.txt w]
puts $handle [utl::teeStringEnd]
close $handle
report_path_depths $reports/place_depths.txt 40

write_def $build/3_2_place.def
exec python3 flow/layout_image.py $build/3_2_place.def $build/3_2_place.png --boundary $build/3_2_place_boundary.png \
    >@ stdout 2>@ stderr

save_stage 3_2_place
