# detailed routing, then diodes for the antennas that the router leaves and a second pass over the changed nets,
# then fill without decap cells
proc route_and_fill {name} {
    global build reports
    set options [list -output_drc $reports/${name}_drc.rpt -output_maze $build/objects/${name}_maze.log \
        -drc_report_iter_step 10 -verbose 1]
    detailed_route {*}$options
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route {*}$options
        incr rounds
    }
    check_antennas -report_file $reports/${name}_antennas.txt

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    if {![design_is_routed]} {
        error "unrouted nets remain"
    }
}
