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

# tap
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# tap reset
set cleared [all_registers -async_pins]
# bound trst_n to one clk period from the pin to the flops it clears, because the board gives it no clock
set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n] -to $cleared
# cut the hold and removal checks of the same paths, because a pin with no clock has no edge to hold against
set_false_path -hold -from [get_ports trst_n] -to $cleared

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

# boundary captures
# the cells of the clocked data pads need no exception in func, shift and bist, where their captures keep the
# ports' setup and hold against the clk and sck edges
set observed [get_cells {u_boundary.u_out_soft_*.serial_out_reg u_boundary.u_out_valid.serial_out_reg
    u_boundary.u_out_clk.serial_out_reg u_boundary.u_spi_miso.serial_out_reg u_boundary.u_irq.serial_out_reg
    u_boundary.u_in_clk.serial_out_reg u_boundary.u_spi_sck.serial_out_reg}]

# bound the captures of the core's outputs and of the in_clk and spi_sck pads to one clk period, because tck
# samples these clk and sck signals, and the clock nets themselves, at no fixed phase
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {clk sck}] -to $observed
# cut the hold check of the same captures, because clk and sck are asynchronous to tck
set_false_path -hold -from [get_clocks {clk sck}] -to $observed
