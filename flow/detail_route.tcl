source flow/setup.tcl
source flow/routing.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route

route_and_fill route

utl::teeStringBegin
report_design_area
set handle [open $reports/route_area.txt w]
puts $handle [utl::teeStringEnd]
close $handle

save_stage 5_2_route
