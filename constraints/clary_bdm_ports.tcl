source [file join [file dirname [info script]] clary_bdm_common.tcl]

set sample_inputs [get_ports {in_i[*] in_q[*] in_valid}]
set soft_outputs [get_ports {out_soft[*] out_valid}]

# sample inputs, against clk at the in_clk pin as the board sees it
set_input_delay -clock clk -max 4.5 $sample_inputs
set_input_delay -clock clk -min 1.0 $sample_inputs

# soft outputs, forwarded out_clk
set_output_delay -clock out_clk -max 4.0 $soft_outputs
set_output_delay -clock out_clk -min 0.0 $soft_outputs

# spi
set_input_delay -clock sck -max 16.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock sck -max 16.0 [get_ports spi_miso]
set_output_delay -clock sck -min 0.0 [get_ports spi_miso]

# asynchronous inputs
# test_mode is left out, because func, shift and bist hold it by case analysis
set system_reset [get_ports rst_n]

# bound rst_n to one clk period from the pin to every register it reaches, its boundary cell included, because
# the board gives it no clock
set_max_delay 10.0 -ignore_clock_latency -from $system_reset
# cut the hold and removal checks of the same paths, because a pin with no clock has no edge to hold against
set_false_path -hold -from $system_reset

# bound irq to one clk period to the pin, because the host reads it without a clock
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
# cut the hold check of irq, because the host samples it with no clock
set_false_path -hold -to [get_ports irq]
