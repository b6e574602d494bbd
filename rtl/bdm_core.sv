module bdm_core #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        in_valid,
  output logic [15:0] out_soft,
  output logic        out_valid,
  output logic        out_clk,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_drive,
  input  logic        bsr_tdo
);

  logic        rst_n_clk;
  logic        scan_sel;
  logic        scan_en;
  logic [15:0] scan_out;

  logic        bist_sel;
  logic        bist_run;
  logic        bist_done;
  logic [7:0]  bist_fail;
  logic [7:0]  bist_fail_in;
  logic        func_hold;
  logic        mbist_busy;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [15:0] bist_din;
  logic [15:0] bist_expect;
  logic        bist_compare;
  logic        bist_clear;

  logic        spi_wr_toggle;
  logic [6:0]  spi_wr_addr;
  logic [15:0] spi_wr_data;
  logic        spi_rd_toggle;
  logic [6:0]  spi_rd_addr;
  logic        spi_rd_ack_toggle;
  logic [15:0] spi_rd_data;

  logic        cfg_enable;
  logic [15:0] cfg_seed;
  logic [11:0] cfg_level;
  logic [7:0]  cfg_scale;

  logic        writer_clk;
  logic        estimator_clk;
  logic        packer_clk;
  logic        mbist_clk;

  logic        writer_busy;
  logic        mem_wr_en;
  logic        mem_wr_buf;
  logic [1:0]  mem_wr_bank;
  logic [9:0]  mem_wr_addr;
  logic [15:0] mem_wr_data;
  logic        buf_ready;
  logic        buf_ready_index;
  logic [1:0]  buf_release;
  logic [1:0]  buf_processing;
  logic [1:0]  buf_state0;
  logic [1:0]  buf_state1;
  logic        ev_overrun;
  logic        ev_trunc;
  logic        ctx_buf;
  logic [3:0]  ctx_seg;
  logic [15:0] ctx_corr_re;
  logic [15:0] ctx_corr_im;
  logic [31:0] ctx_freq_re;
  logic [31:0] ctx_freq_im;
  logic [15:0] ctx_seed;
  logic [11:0] ctx_level;
  logic [7:0]  ctx_scale;

  logic        engine_busy;
  logic        estimator_enable;
  logic        ev_done;
  logic [15:0] last_freq;
  logic [11:0] last_level;
  logic        pass_start;
  logic        pass_output;
  logic        pass_buf;
  logic [23:0] freq;
  logic [23:0] phase;
  logic [11:0] pilot_amp;
  logic [15:0] data_amp;
  logic [19:0] soft_gain;
  logic [15:0] seed;


  // lane k reads banks k, k + LANES and so on, one port bit and data word for each
  logic [LANES-1:0][4/LANES-1:0]   lane_rd_en;
  logic [LANES-1:0][9:0]           lane_rd_addr;
  logic [LANES-1:0][4/LANES-1:0][1:0][15:0] lane_rd_data;
  logic [LANES-1:0][26:0]          lane_seg_re;
  logic [LANES-1:0][26:0]          lane_seg_im;
  logic [LANES-1:0][7:0]           lane_soft;
  logic [LANES-1:0]                lane_soft_valid;

  // the lanes run in step, so lane 0 marks segment ends and the last lane, which reads last, the pass end
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]                lane_seg_valid;
  logic [LANES-1:0]                lane_pass_done;
  // verilator lint_on UNUSEDSIGNAL

  // sample memories by bank and buffer
  logic [3:0][1:0]                 sram_write;
  logic [3:0][1:0]                 sram_read;
  logic [3:0][1:0]                 sram_men;
  logic [3:0][1:0][9:0]            sram_addr;
  logic [3:0][1:0][15:0]           sram_dout;

  logic [15:0] packer_out_soft;
  logic        packer_out_valid;
  logic        packer_busy;

  // reset and scan
  bdm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .bypass(scan_sel),
    .rst_n_out(rst_n_clk)
  );

  assign scan_en = scan_sel & in_valid;

  // chain ends are connected here when the chains are stitched
  assign scan_out = '0;

  // test access
  bdm_tap u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_sel(scan_sel),
    .bist_sel(bist_sel),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bsr_capture(bsr_capture),
    .bsr_shift(bsr_shift),
    .bsr_update(bsr_update),
    .bsr_drive(bsr_drive),
    .bsr_tdo(bsr_tdo)
  );

  bdm_clock_gate u_cg_mbist (
    .clk(clk),
    .enable(mbist_busy),
    .test_enable(scan_en),
    .gated_clk(mbist_clk)
  );

  bdm_mbist u_mbist (
    .clk(clk),
    .gated_clk(mbist_clk),
    .rst_n(rst_n_clk),
    .bist_sel(bist_sel),
    .bist_run(bist_run),
    .mbist_busy(mbist_busy),
    .func_hold(func_hold),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail_in(bist_fail_in),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // registers
  bdm_spi u_spi (
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .rst_n(rst_n),
    .spi_miso(spi_miso),
    .wr_toggle(spi_wr_toggle),
    .wr_addr(spi_wr_addr),
    .wr_data(spi_wr_data),
    .rd_toggle(spi_rd_toggle),
    .rd_addr(spi_rd_addr),
    .rd_ack_toggle(spi_rd_ack_toggle),
    .rd_data(spi_rd_data)
  );

  bdm_regs u_regs (
    .clk(clk),
    .rst_n(rst_n_clk),
    .scan_en(scan_en),
    .wr_toggle(spi_wr_toggle),
    .wr_addr(spi_wr_addr),
    .wr_data(spi_wr_data),
    .rd_toggle(spi_rd_toggle),
    .rd_addr(spi_rd_addr),
    .rd_ack_toggle(spi_rd_ack_toggle),
    .rd_data(spi_rd_data),
    .cfg_enable(cfg_enable),
    .cfg_seed(cfg_seed),
    .cfg_level(cfg_level),
    .cfg_scale(cfg_scale),
    .ev_done(ev_done),
    .ev_overrun(ev_overrun),
    .ev_trunc(ev_trunc),
    .engine_busy(engine_busy),
    .buf_state0(buf_state0),
    .buf_state1(buf_state1),
    .last_freq(last_freq),
    .last_level(last_level),
    .irq(irq)
  );

  // burst writer
  bdm_clock_gate u_cg_writer (
    .clk(clk),
    .enable(writer_busy),
    .test_enable(scan_en),
    .gated_clk(writer_clk)
  );

  bdm_writer u_writer (
    .clk(writer_clk),
    .rst_n(rst_n_clk),
    .func_hold(func_hold),
    .in_i(in_i),
    .in_q(in_q),
    .in_valid(in_valid),
    .cfg_enable(cfg_enable),
    .cfg_seed(cfg_seed),
    .cfg_level(cfg_level),
    .cfg_scale(cfg_scale),
    .mem_wr_en(mem_wr_en),
    .mem_wr_buf(mem_wr_buf),
    .mem_wr_bank(mem_wr_bank),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .buf_ready(buf_ready),
    .buf_ready_index(buf_ready_index),
    .buf_release(buf_release),
    .buf_processing(buf_processing),
    .buf_state0(buf_state0),
    .buf_state1(buf_state1),
    .ev_overrun(ev_overrun),
    .ev_trunc(ev_trunc),
    .writer_busy(writer_busy),
    .ctx_buf(ctx_buf),
    .ctx_seg(ctx_seg),
    .ctx_corr_re(ctx_corr_re),
    .ctx_corr_im(ctx_corr_im),
    .ctx_freq_re(ctx_freq_re),
    .ctx_freq_im(ctx_freq_im),
    .ctx_seed(ctx_seed),
    .ctx_level(ctx_level),
    .ctx_scale(ctx_scale)
  );

  // estimator, whose gate also opens for buf_ready and func_hold because both arrive while it idles
  assign estimator_enable = engine_busy || buf_ready || func_hold;

  bdm_clock_gate u_cg_estimator (
    .clk(clk),
    .enable(estimator_enable),
    .test_enable(scan_en),
    .gated_clk(estimator_clk)
  );

  bdm_estimator #(
    .LANES(LANES)
  ) u_estimator (
    .clk(estimator_clk),
    .rst_n(rst_n_clk),
    .func_hold(func_hold),
    .buf_ready(buf_ready),
    .buf_ready_index(buf_ready_index),
    .buf_release(buf_release),
    .buf_processing(buf_processing),
    .ctx_buf(ctx_buf),
    .ctx_seg(ctx_seg),
    .ctx_corr_re(ctx_corr_re),
    .ctx_corr_im(ctx_corr_im),
    .ctx_freq_re(ctx_freq_re),
    .ctx_freq_im(ctx_freq_im),
    .ctx_seed(ctx_seed),
    .ctx_level(ctx_level),
    .ctx_scale(ctx_scale),
    .pass_start(pass_start),
    .pass_output(pass_output),
    .pass_buf(pass_buf),
    .freq(freq),
    .phase(phase),
    .pilot_amp(pilot_amp),
    .data_amp(data_amp),
    .soft_gain(soft_gain),
    .seed(seed),
    .seg_valid(lane_seg_valid[0]),
    .seg_re(lane_seg_re),
    .seg_im(lane_seg_im),
    .pass_done(lane_pass_done[LANES-1]),
    .ev_done(ev_done),
    .last_freq(last_freq),
    .last_level(last_level),
    .engine_busy(engine_busy)
  );


  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic lane_clk;
    logic lane_busy;

    bdm_clock_gate u_cg (
      .clk(clk),
      .enable(lane_busy),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    bdm_lane #(
      .LANE(k),
      .LANES(LANES)
    ) u_lane (
      .clk(lane_clk),
      .rst_n(rst_n_clk),
      .func_hold(func_hold),
      .pass_start(pass_start),
      .pass_output(pass_output),
      .freq(freq),
      .phase(phase),
      .pilot_amp(pilot_amp),
      .data_amp(data_amp),
      .soft_gain(soft_gain),
      .seed(seed),
      .rd_buf(pass_buf),
      .rd_en(lane_rd_en[k]),
      .rd_addr(lane_rd_addr[k]),
      .rd_data(lane_rd_data[k]),
      .seg_valid(lane_seg_valid[k]),
      .seg_re(lane_seg_re[k]),
      .seg_im(lane_seg_im[k]),
      .pass_done(lane_pass_done[k]),
      .soft_valid(lane_soft_valid[k]),
      .soft_byte(lane_soft[k]),
      .lane_busy(lane_busy)
    );
  end

  // sample memories, write from the writer or read from the bank's lane, bank b being lane b mod LANES's
  // bank b div LANES
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar x = 0; x < 2; x++) begin : g_buffer
      assign sram_write[b][x] = mem_wr_en && mem_wr_buf == 1'(x) && mem_wr_bank == 2'(b);
      assign sram_read[b][x] = lane_rd_en[b % LANES][b / LANES] && pass_buf == 1'(x);
      assign sram_men[b][x] = sram_write[b][x] || sram_read[b][x];
      assign sram_addr[b][x] = sram_write[b][x] ? mem_wr_addr : lane_rd_addr[b % LANES];
    end

    assign lane_rd_data[b % LANES][b / LANES] = sram_dout[b];
  end

  bdm_sram u_sram_0_0 (
    .clk(clk),
    .rst_n(rst_n_clk),
    .scan_en(scan_en),
    .men(sram_men[0][0]),
    .wen(sram_write[0][0]),
    .ren(sram_read[0][0]),
    .addr(sram_addr[0][0]),
    .din(mem_wr_data),
    .dout(sram_dout[0][0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_in[0])
  );

  bdm_sram u_sram_0_1 (
    .clk(clk),
    .rst_n(rst_n_clk),
    .scan_en(scan_en),
    .men(sram_men[0][1]),
    .wen(sram_write[0][1]),
    .ren(sram_read[0][1]),
    .addr(sram_addr[0][1]),
    .din(mem_wr_data),
    .dout(sram_dout[0][1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_in[1])
  );

  bdm_sram u_sram_1_0 (
    .clk(clk),
    .rst_n(rst_n_clk),
    .scan_en(scan_en),
    .men(sram_men[1][0]),
    .wen(sram_write[1][0]),
    .ren(sram_read[1][0]),
    .addr(sram_addr[1][0]),
    .din(mem_wr_data),
    .dout(sram_dout[1][0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_in[2])
  );

  bdm_sram u_sram_1_1 (
    .clk(clk),
    .rst_n(rst_n_clk),
    .scan_en(scan_en),
    .men(sram_men[1][1]),
    .wen(sram_write[1][1]),
    .ren(sram_read[1][1]),
    .addr(sram_addr[1][1]),
    .din(mem_wr_data),
    .dout(sram_dout[1][1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_in[3])
  );

  bdm_sram u_sram_2_0 (
    .clk(clk),
    .rst_n(rst_n_clk),
    .scan_en(scan_en),
    .men(sram_men[2][0]),
    .wen(sram_write[2][0]),
    .ren(sram_read[2][0]),
    .addr(sram_addr[2][0]),
    .din(mem_wr_data),
    .dout(sram_dout[2][0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_in[4])
  );

  bdm_sram u_sram_2_1 (
    .clk(clk),
    .rst_n(rst_n_clk),
    .scan_en(scan_en),
    .men(sram_men[2][1]),
    .wen(sram_write[2][1]),
    .ren(sram_read[2][1]),
    .addr(sram_addr[2][1]),
    .din(mem_wr_data),
    .dout(sram_dout[2][1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_in[5])
  );

  bdm_sram u_sram_3_0 (
    .clk(clk),
    .rst_n(rst_n_clk),
    .scan_en(scan_en),
    .men(sram_men[3][0]),
    .wen(sram_write[3][0]),
    .ren(sram_read[3][0]),
    .addr(sram_addr[3][0]),
    .din(mem_wr_data),
    .dout(sram_dout[3][0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_in[6])
  );

  bdm_sram u_sram_3_1 (
    .clk(clk),
    .rst_n(rst_n_clk),
    .scan_en(scan_en),
    .men(sram_men[3][1]),
    .wen(sram_write[3][1]),
    .ren(sram_read[3][1]),
    .addr(sram_addr[3][1]),
    .din(mem_wr_data),
    .dout(sram_dout[3][1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_in[7])
  );

  // output packer and east port
  bdm_clock_gate u_cg_packer (
    .clk(clk),
    .enable(packer_busy),
    .test_enable(scan_en),
    .gated_clk(packer_clk)
  );

  bdm_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk(packer_clk),
    .rst_n(rst_n_clk),
    .func_hold(func_hold),
    .soft_valid(lane_soft_valid),
    .soft_byte(lane_soft),
    .out_soft(packer_out_soft),
    .out_valid(packer_out_valid),
    .packer_busy(packer_busy)
  );

  assign out_soft = scan_sel ? scan_out : packer_out_soft;
  assign out_valid = packer_out_valid;

  // forwarded clock, ungated so that it runs through reset, idle and test
  assign out_clk = clk;

endmodule
