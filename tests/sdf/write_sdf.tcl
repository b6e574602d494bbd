source flow/view_corners.tcl
set corner $::env(SDF_CORNER)
set_thread_count $::env(THREADS)

read_db $::env(SDF_DB)
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# clocks and the board only, so that no case analysis of one mode removes arcs from the file
create_clock -name clk -period 10.0 [get_ports in_clk]
create_generated_clock -name out_clk -source [get_ports in_clk] -divide_by 1 [get_ports out_clk]
create_clock -name sck -period 40.0 [get_ports spi_sck]
create_clock -name tck -period 100.0 [get_ports tck]
set_propagated_clock [all_clocks]
source constraints/clary_bdm_ports.tcl

read_spef $::env(SDF_SPEF)
report_parasitic_annotation
write_sdf -no_timestamp -digits 4 $::env(SDF_OUT)
