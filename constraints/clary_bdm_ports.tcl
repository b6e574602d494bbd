set sample_inputs [get_ports {in_i[*] in_q[*] in_valid}]
set soft_outputs [get_ports {out_soft[*] out_valid}]

# clock quality
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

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

# tap
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# asynchronous inputs
# test_mode is left out, because every mode holds it by case analysis
set async_resets [get_ports {rst_n trst_n}]
set cleared [all_registers -async_pins]

# bound rst_n and trst_n to one clk period from the pin to the flops they clear, because the board gives them
# no clock
set_max_delay 10.0 -ignore_clock_latency -from $async_resets -to $cleared
# cut the hold and removal checks of the same paths, because a pin with no clock has no edge to hold against
set_false_path -hold -from $async_resets -to $cleared

# bound irq to one clk period to the pin, because the host reads it without a clock
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
# cut the hold check of irq, because the host samples it with no clock
set_false_path -hold -to [get_ports irq]

# clock crossings, from the registers that the crossing lists of signoff/clary_bdm.toml name
# a crossing from any other register is timed against the clock edges, which flow/exception_table.py reports
set sck_to_clk [get_cells {u_core.u_spi.wr_toggle_reg u_core.u_spi.rd_toggle_reg u_core.u_spi.wr_addr[*]_reg
    u_core.u_spi.wr_data[*]_reg u_core.u_spi.rd_addr[*]_reg}]
set clk_to_sck [get_cells {u_core.u_regs.rd_ack_toggle_reg u_core.u_regs.rd_data[*]_reg}]
set clk_to_tck [get_cells {u_core.u_mbist.bist_done_reg u_core.u_mbist.bist_fail[*]_reg}]
set tck_to_clk [get_cells u_core.u_tap.bist_run_reg]

# bound the SPI toggles and the address and data held beside them to one clk period, because clk takes them
# through two flops or only on the synchronized toggle
set_max_delay 10.0 -ignore_clock_latency -from $sck_to_clk -to [get_clocks clk]
# cut the hold check of the same sck to clk crossings, because sck is asynchronous to clk
set_false_path -hold -from $sck_to_clk -to [get_clocks clk]

# bound the acknowledge toggle and the read snapshot to one clk period, because sck loads the snapshot only
# after the toggle has crossed two flops
set_max_delay 10.0 -ignore_clock_latency -from $clk_to_sck -to [get_clocks sck]
# cut the hold check of the same clk to sck crossings, because clk is asynchronous to sck
set_false_path -hold -from $clk_to_sck -to [get_clocks sck]

# bound BIST done and the fail bits to one clk period, because the TAP takes done through two flops and the
# fail bits only with the synchronized done
set_max_delay 10.0 -ignore_clock_latency -from $clk_to_tck -to [get_clocks tck]
# cut the hold check of the same clk to tck crossings, because clk is asynchronous to tck
set_false_path -hold -from $clk_to_tck -to [get_clocks tck]

# bound the BIST run bit to one clk period, because clk takes it through two flops
set_max_delay 10.0 -ignore_clock_latency -from $tck_to_clk -to [get_clocks clk]
# cut the hold check of the same tck to clk crossing, because tck is asynchronous to clk
set_false_path -hold -from $tck_to_clk -to [get_clocks clk]
