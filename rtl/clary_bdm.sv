module clary_bdm #(
  parameter int LANES = 2
) (
  input wire [7:0] in_i,
  input wire [7:0] in_q,
  input wire in_valid,
  input wire in_clk,
  output wire [15:0] out_soft,
  output wire out_valid,
  output wire out_clk,
  input wire spi_sck,
  input wire spi_cs_n,
  input wire spi_mosi,
  output wire spi_miso,
  output wire irq,
  input wire test_mode,
  input wire tck,
  input wire tms,
  input wire tdi,
  output wire tdo,
  input wire trst_n,
  input wire rst_n
);

  wire [7:0] in_i_core;
  wire [7:0] in_q_core;
  wire in_valid_core;
  wire clk;
  wire [15:0] out_soft_core;
  wire out_valid_core;
  wire out_clk_core;
  wire [15:0] out_soft_pad;
  wire out_valid_pad;
  wire out_clk_pad;
  wire spi_sck_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire spi_miso_core;
  wire irq_core;
  wire spi_miso_pad;
  wire irq_pad;
  wire test_mode_core;
  wire tck_core;
  wire tms_core;
  wire tdi_core;
  wire tdo_core;
  wire tdo_en;
  wire trst_n_core;
  wire rst_n_core;
  wire bsr_capture;
  wire bsr_shift;
  wire bsr_update;
  wire bsr_drive;
  wire bsr_tdo;

  // west edge
  sg13g2_IOPadIn u_pad_in_i_0 (.pad(in_i[0]), .p2c(in_i_core[0]));
  sg13g2_IOPadIn u_pad_in_i_1 (.pad(in_i[1]), .p2c(in_i_core[1]));
  sg13g2_IOPadIn u_pad_in_i_2 (.pad(in_i[2]), .p2c(in_i_core[2]));
  sg13g2_IOPadIn u_pad_in_i_3 (.pad(in_i[3]), .p2c(in_i_core[3]));
  sg13g2_IOPadIn u_pad_in_i_4 (.pad(in_i[4]), .p2c(in_i_core[4]));
  sg13g2_IOPadIn u_pad_in_i_5 (.pad(in_i[5]), .p2c(in_i_core[5]));
  sg13g2_IOPadIn u_pad_in_i_6 (.pad(in_i[6]), .p2c(in_i_core[6]));
  sg13g2_IOPadIn u_pad_in_i_7 (.pad(in_i[7]), .p2c(in_i_core[7]));
  sg13g2_IOPadIn u_pad_in_q_0 (.pad(in_q[0]), .p2c(in_q_core[0]));
  sg13g2_IOPadIn u_pad_in_q_1 (.pad(in_q[1]), .p2c(in_q_core[1]));
  sg13g2_IOPadIn u_pad_in_q_2 (.pad(in_q[2]), .p2c(in_q_core[2]));
  sg13g2_IOPadIn u_pad_in_q_3 (.pad(in_q[3]), .p2c(in_q_core[3]));
  sg13g2_IOPadIn u_pad_in_q_4 (.pad(in_q[4]), .p2c(in_q_core[4]));
  sg13g2_IOPadIn u_pad_in_q_5 (.pad(in_q[5]), .p2c(in_q_core[5]));
  sg13g2_IOPadIn u_pad_in_q_6 (.pad(in_q[6]), .p2c(in_q_core[6]));
  sg13g2_IOPadIn u_pad_in_q_7 (.pad(in_q[7]), .p2c(in_q_core[7]));
  sg13g2_IOPadIn u_pad_in_valid (.pad(in_valid), .p2c(in_valid_core));
  sg13g2_IOPadIn u_pad_in_clk (.pad(in_clk), .p2c(clk));

  // east edge
  sg13g2_IOPadOut30mA u_pad_out_soft_0 (.pad(out_soft[0]), .c2p(out_soft_pad[0]));
  sg13g2_IOPadOut30mA u_pad_out_soft_1 (.pad(out_soft[1]), .c2p(out_soft_pad[1]));
  sg13g2_IOPadOut30mA u_pad_out_soft_2 (.pad(out_soft[2]), .c2p(out_soft_pad[2]));
  sg13g2_IOPadOut30mA u_pad_out_soft_3 (.pad(out_soft[3]), .c2p(out_soft_pad[3]));
  sg13g2_IOPadOut30mA u_pad_out_soft_4 (.pad(out_soft[4]), .c2p(out_soft_pad[4]));
  sg13g2_IOPadOut30mA u_pad_out_soft_5 (.pad(out_soft[5]), .c2p(out_soft_pad[5]));
  sg13g2_IOPadOut30mA u_pad_out_soft_6 (.pad(out_soft[6]), .c2p(out_soft_pad[6]));
  sg13g2_IOPadOut30mA u_pad_out_soft_7 (.pad(out_soft[7]), .c2p(out_soft_pad[7]));
  sg13g2_IOPadOut30mA u_pad_out_soft_8 (.pad(out_soft[8]), .c2p(out_soft_pad[8]));
  sg13g2_IOPadOut30mA u_pad_out_soft_9 (.pad(out_soft[9]), .c2p(out_soft_pad[9]));
  sg13g2_IOPadOut30mA u_pad_out_soft_10 (.pad(out_soft[10]), .c2p(out_soft_pad[10]));
  sg13g2_IOPadOut30mA u_pad_out_soft_11 (.pad(out_soft[11]), .c2p(out_soft_pad[11]));
  sg13g2_IOPadOut30mA u_pad_out_soft_12 (.pad(out_soft[12]), .c2p(out_soft_pad[12]));
  sg13g2_IOPadOut30mA u_pad_out_soft_13 (.pad(out_soft[13]), .c2p(out_soft_pad[13]));
  sg13g2_IOPadOut30mA u_pad_out_soft_14 (.pad(out_soft[14]), .c2p(out_soft_pad[14]));
  sg13g2_IOPadOut30mA u_pad_out_soft_15 (.pad(out_soft[15]), .c2p(out_soft_pad[15]));
  sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_pad));
  sg13g2_IOPadOut30mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_pad));

  // north edge
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_pad));
  sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(irq_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  // supply pins stay open here because the pad Liberty has none, and the flow joins them by global connection
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  // south edge
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadTriOut30mA u_pad_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_en));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

  // boundary-scan register between the pads and the core
  bdm_boundary u_boundary (
    .tck(tck_core),
    .trst_n(trst_n_core),
    .capture(bsr_capture),
    .shift(bsr_shift),
    .update(bsr_update),
    .drive(bsr_drive),
    .tdi(tdi_core),
    .tdo(bsr_tdo),
    .in_clk(clk),
    .in_i(in_i_core),
    .in_q(in_q_core),
    .in_valid(in_valid_core),
    .rst_n(rst_n_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_sck(spi_sck_core),
    .test_mode(test_mode_core),
    .core_irq(irq_core),
    .core_out_clk(out_clk_core),
    .core_out_soft(out_soft_core),
    .core_out_valid(out_valid_core),
    .core_spi_miso(spi_miso_core),
    .pad_irq(irq_pad),
    .pad_out_clk(out_clk_pad),
    .pad_out_soft(out_soft_pad),
    .pad_out_valid(out_valid_pad),
    .pad_spi_miso(spi_miso_pad)
  );

  bdm_core #(
    .LANES(LANES)
  ) u_core (
    .clk(clk),
    .rst_n(rst_n_core),
    .in_i(in_i_core),
    .in_q(in_q_core),
    .in_valid(in_valid_core),
    .out_soft(out_soft_core),
    .out_valid(out_valid_core),
    .out_clk(out_clk_core),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .test_mode(test_mode_core),
    .tck(tck_core),
    .tms(tms_core),
    .tdi(tdi_core),
    .trst_n(trst_n_core),
    .tdo(tdo_core),
    .tdo_en(tdo_en),
    .bsr_capture(bsr_capture),
    .bsr_shift(bsr_shift),
    .bsr_update(bsr_update),
    .bsr_drive(bsr_drive),
    .bsr_tdo(bsr_tdo)
  );

endmodule
