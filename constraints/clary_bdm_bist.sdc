# clocks
create_clock -name clk -period 10.0 [get_ports in_clk]
create_generated_clock -name out_clk -source [get_ports in_clk] -divide_by 1 [get_ports out_clk]
create_clock -name sck -period 40.0 [get_ports spi_sck]
create_clock -name tck -period 100.0 [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # the macro clocks are planned 0.9 ns ahead of the flops, until the tree builds that lead
    set_clock_latency -0.9 [get_pins {*.u_macro/A_CLK *.u_macro/A_BIST_CLK}]
}

# hold test_mode high, because memory BIST runs only under the TAP in test mode
set_case_analysis 1 [get_ports test_mode]

# the TAP decodes MBIST into this register, and a second selection never coexists with it
set_case_analysis 1 [get_pins u_core.u_tap.instr_mbist_reg/Q]
set_case_analysis 0 [get_pins u_core.u_tap.instr_scan_reg/Q]

# the output multiplexers pass the core's values, because only EXTEST and CLAMP set this decode, and the
# testbench asserts that it stays low outside them
set_case_analysis 0 [get_pins u_core.u_tap.bsr_drive_reg/Q]

source [file join [file dirname [info script]] clary_bdm_ports.tcl]
