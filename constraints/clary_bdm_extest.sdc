# clocks
# out_clk is no clock here, because its pad carries an update flop's value
create_clock -name clk -period 10.0 [get_ports in_clk]
create_clock -name sck -period 40.0 [get_ports spi_sck]
create_clock -name tck -period 100.0 [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # the macro clocks are planned 0.9 ns ahead of the flops, until the tree builds that lead
    set_clock_latency -0.9 [get_pins {*.u_macro/A_CLK *.u_macro/A_BIST_CLK}]
}

# the output multiplexers pass the update flops, because EXTEST and CLAMP set this decode
set_case_analysis 1 [get_pins u_core.u_tap.bsr_drive_reg/Q]

# scan and BIST are deselected whatever test_mode holds, because the instruction is EXTEST or CLAMP and the TAP
# decodes one instruction at a time
set_case_analysis 0 [get_pins u_core.u_tap.instr_scan_reg/Q]
set_case_analysis 0 [get_pins u_core.u_tap.instr_mbist_reg/Q]

source [file join [file dirname [info script]] clary_bdm_common.tcl]

# system inputs
set system_inputs [get_ports {in_i[*] in_q[*] in_valid spi_cs_n spi_mosi test_mode rst_n}]

# bound every system input to one clk period from the pin to each register it reaches, boundary cell and core
# alike, because in boundary test the board drives it from other parts' update flops with no clock of this chip
set_max_delay 10.0 -ignore_clock_latency -from $system_inputs
# cut the hold and removal checks of the same paths, because a pin with no clock has no edge to hold against
set_false_path -hold -from $system_inputs

# system outputs, from the update flops
# these flops change on the falling tck edge, so 40% of the period before the rising edge leaves 10 ns
set system_outputs [get_ports {out_soft[*] out_valid out_clk spi_miso irq}]
set_output_delay -clock tck -max 40.0 $system_outputs
set_output_delay -clock tck -min 0.0 $system_outputs
