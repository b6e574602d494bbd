module bdm_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        func_hold,
  input  logic        pass_start,
  input  logic        pass_output,
  input  logic [23:0] freq,
  input  logic [23:0] phase,
  input  logic [11:0] pilot_amp,
  input  logic [15:0] data_amp,
  input  logic [19:0] soft_gain,
  input  logic [15:0] seed,
  input  logic        rd_buf,
  output logic [4/LANES-1:0] rd_en,
  output logic [9:0]  rd_addr,
  input  logic [4/LANES-1:0][1:0][15:0] rd_data,
  output logic        seg_valid,
  output logic [26:0] seg_re,
  output logic [26:0] seg_im,
  output logic        pass_done,
  output logic        soft_valid,
  output logic [7:0]  soft_byte,
  output logic        lane_busy
);

  // banks served, reads and symbols per segment, all per pass
  localparam int BANKS = 4 / LANES;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int READS = 4096 / LANES;
  localparam int READ_BITS = $clog2(READS);
  localparam int SEG_READS = 256 / LANES;
  localparam int SEG_BITS = $clog2(SEG_READS);

  // a residual u has 19 bits, and a segment sum adds SEG_READS of them
  localparam int ACC_BITS = 19 + SEG_BITS;

  // with four lanes the output pass reads lanes 0 and 1 in one cycle and lanes 2 and 3 in the next
  localparam bit SPLIT = LANES > 2;

  logic               busy;
  logic               reading;
  logic               output_pass;
  logic               read_en;
  logic               read_buffer;
  logic [19:0]        lane_gain;
  logic [READ_BITS-1:0] read_index;
  logic               last_read;
  logic [15:0]        word;
  logic [5:1]         valid;

  logic [23:0]        lane_offset;
  logic [23:0]        phase_start;
  logic [23:0]        phase_step;
  logic [23:0]        nco_phase;
  logic [9:0]         cosine;
  logic [9:0]         sine;

  logic [2*LANES-1:0] pilot_bits;
  logic               chip_i;
  logic               chip_q;

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [17:0] product_ic;
  logic signed [17:0] product_qs;
  logic signed [17:0] product_qc;
  logic signed [17:0] product_is;

  logic [17:0]        pilot_scaled;
  logic [18:0]        pilot_offset_re;
  logic [18:0]        pilot_offset_im;
  logic signed [13:0] z_re_next;
  logic signed [13:0] z_im_next;
  logic signed [13:0] z_re;
  logic signed [13:0] z_im;

  logic [17:0]        pilot_term;
  logic [17:0]        data_term;
  logic               chip_i_late;
  logic               chip_q_late;
  logic               subtract_re;
  logic               subtract_im;
  logic [17:0]        f_re;
  logic [17:0]        g_im;
  logic               chips_differ;

  logic               accumulate;
  logic               seg_first;
  logic [SEG_BITS-1:0] seg_count;
  logic signed [ACC_BITS-1:0] acc_re;
  logic signed [ACC_BITS-1:0] acc_im;
  logic signed [ACC_BITS-1:0] acc_re_base;
  logic signed [ACC_BITS-1:0] acc_im_base;

  logic signed [13:0] soft_operand [2];
  logic signed [10:0] gain_high;
  logic signed [10:0] gain_low;
  logic [3:0]         soft_next [2];
  logic [3:0]         soft_i;
  logic [3:0]         soft_q;

  // read sequence, read t takes word t div BANKS of bank LANE + LANES * (t mod BANKS)
  assign last_read = read_en && (read_index == READ_BITS'(READS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      output_pass <= 1'b0;
      read_en <= 1'b0;
      read_index <= '0;
    end else if (func_hold) begin
      busy <= 1'b0;
      reading <= 1'b0;
      output_pass <= 1'b0;
      read_en <= 1'b0;
      read_index <= '0;
    end else if (pass_start) begin
      busy <= 1'b1;
      reading <= 1'b1;
      output_pass <= pass_output;
      read_en <= !pass_output || !SPLIT || (LANE < 2);
      read_index <= '0;
    end else begin
      if (pass_done) begin
        busy <= 1'b0;
      end
      if (last_read) begin
        reading <= 1'b0;
        read_en <= 1'b0;
      end else if (reading) begin
        read_en <= !output_pass || !SPLIT || !read_en;
      end
      if (read_en) begin
        read_index <= read_index + READ_BITS'(1);
      end
    end
  end

  assign rd_addr = read_index[READ_BITS-1:BANK_BITS];

  // a copy of the buffer select beside the read-data multiplexer, because the estimator's select crosses the
  // die and takes 1.8 ns of the read cycle; the buffer stays selected from the take to the end of the output pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
    end else if (pass_start) begin
      read_buffer <= rd_buf;
    end
  end

  // a copy of the soft gain beside the soft multipliers, because the estimator's gain crosses the die and
  // its fan-out wires take most of the product cycle; the gain is loaded by the update before the output pass
  // and holds until the next burst's update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_gain <= '0;
    end else if (pass_start) begin
      lane_gain <= soft_gain;
    end
  end

  // read data, the select follows the wrapper's two cycles of read latency
  if (BANKS > 1) begin : g_banks
    logic [BANK_BITS-1:0] bank_late [2];
    logic [15:0]          bank_word [BANKS];

    for (genvar j = 0; j < BANKS; j++) begin : g_bank
      assign rd_en[j] = read_en && read_index[BANK_BITS-1:0] == BANK_BITS'(j);
      assign bank_word[j] = read_buffer ? rd_data[j][1] : rd_data[j][0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_late[0] <= '0;
        bank_late[1] <= '0;
      end else begin
        bank_late[0] <= read_index[BANK_BITS-1:0];
        bank_late[1] <= bank_late[0];
      end
    end

    assign word = bank_word[bank_late[1]];
  end else begin : g_single
    assign rd_en = read_en;
    assign word = read_buffer ? rd_data[0][1] : rd_data[0][0];
  end

  assign lane_busy = pass_start || busy;

  // pipeline valid, bit n marks the word read n cycles earlier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (func_hold) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], read_en};
    end
  end

  // nco
  assign lane_offset = (LANE[0] ? freq : 24'd0) + (LANE[1] ? {freq[22:0], 1'b0} : 24'd0);
  assign phase_start = phase + lane_offset;
  assign phase_step = freq << $clog2(LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= '0;
    end else if (pass_start) begin
      nco_phase <= phase_start;
    end else if (valid[1]) begin
      nco_phase <= nco_phase + phase_step;
    end
  end

  bdm_sincos u_sincos (
    .clk(clk),
    .rst_n(rst_n),
    .index(nco_phase[23:14]),
    .cosine(cosine),
    .sine(sine)
  );

  // pilot
  bdm_pilot #(
    .STEPS(2 * LANES)
  ) u_pilot (
    .clk(clk),
    .rst_n(rst_n),
    .load(pass_start),
    .seed(seed),
    .advance(valid[2]),
    .bits(pilot_bits)
  );

  assign chip_i = pilot_bits[2 * LANE];
  assign chip_q = pilot_bits[2 * LANE + 1];

  // derotation
  assign sample_i = word[15:8];
  assign sample_q = word[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_ic <= 18'(sample_i) * 18'($signed(cosine));
      product_qs <= 18'(sample_q) * 18'($signed(sine));
      product_qc <= 18'(sample_q) * 18'($signed(cosine));
      product_is <= 18'(sample_i) * 18'($signed(sine));
    end
  end

  // pilot removal ahead of the shift, exact because the pilot term has no bits below 2^5
  assign pilot_scaled = {1'b0, pilot_amp, 5'd0};
  assign pilot_offset_re = chip_i ? 19'(pilot_scaled) : -19'(pilot_scaled);
  assign pilot_offset_im = chip_q ? 19'(pilot_scaled) : -19'(pilot_scaled);
  assign z_re_next = 14'((19'(product_ic) + 19'(product_qs) + $signed(pilot_offset_re)) >>> 5);
  assign z_im_next = 14'((19'(product_qc) - 19'(product_is) + $signed(pilot_offset_im)) >>> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_re <= '0;
      z_im <= '0;
    end else if (valid[3]) begin
      z_re <= z_re_next;
      z_im <= z_im_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_i_late <= 1'b0;
      chip_q_late <= 1'b0;
    end else begin
      chip_i_late <= chip_i;
      chip_q_late <= chip_q;
    end
  end

  // data removal, each axis already multiplied by its chip (f = ci*e.re = ci*z.re + pa - ci*di*da, g = cq*e.im)
  assign pilot_term = {6'd0, pilot_amp};
  assign data_term = {2'd0, data_amp};
  assign subtract_re = chip_i_late == z_re[13];
  assign subtract_im = chip_q_late == z_im[13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_re <= '0;
      g_im <= '0;
      chips_differ <= 1'b0;
    end else begin
      f_re <= (18'(z_re) ^ {18{chip_i_late}}) + 18'(chip_i_late) + pilot_term + (data_term ^ {18{subtract_re}}) + 18'(subtract_re);
      g_im <= (18'(z_im) ^ {18{chip_q_late}}) + 18'(chip_q_late) + pilot_term + (data_term ^ {18{subtract_im}}) + 18'(subtract_im);
      chips_differ <= chip_i_late ^ chip_q_late;
    end
  end

  // segment sums, u.re = f + g and u.im = ci*cq*(g - f)
  assign accumulate = valid[5] && !output_pass;
  assign acc_re_base = seg_first ? '0 : acc_re;
  assign acc_im_base = seg_first ? '0 : acc_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (accumulate) begin
      acc_re <= acc_re_base + ACC_BITS'($signed(f_re)) + ACC_BITS'($signed(g_im));
      acc_im <= acc_im_base + (ACC_BITS'($signed(g_im)) ^ {ACC_BITS{chips_differ}}) + (ACC_BITS'($signed(f_re)) ^ {ACC_BITS{!chips_differ}}) + ACC_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_count <= '0;
      seg_first <= 1'b1;
      seg_valid <= 1'b0;
    end else if (func_hold || pass_start) begin
      seg_count <= '0;
      seg_first <= 1'b1;
      seg_valid <= 1'b0;
    end else begin
      if (accumulate) begin
        seg_count <= seg_count + SEG_BITS'(1);
        seg_first <= seg_count == SEG_BITS'(SEG_READS - 1);
      end
      seg_valid <= accumulate && (seg_count == SEG_BITS'(SEG_READS - 1));
    end
  end

  assign seg_re = 27'(acc_re);
  assign seg_im = 27'(acc_im);

  // soft values, both axes of a symbol in one cycle, each as four partial products
  assign soft_operand[0] = output_pass ? z_re : 14'd0;
  assign soft_operand[1] = output_pass ? z_im : 14'd0;
  assign gain_high = {1'b0, lane_gain[19:10]};
  assign gain_low = {1'b0, lane_gain[9:0]};

  for (genvar a = 0; a < 2; a++) begin : g_soft
    logic signed [6:0]  operand_high;
    logic signed [7:0]  operand_low;
    logic signed [16:0] product_hh;
    logic signed [16:0] product_hl;
    logic signed [17:0] product_lh;
    logic signed [17:0] product_ll;
    logic signed [17:0] soft_scaled;

    assign operand_high = soft_operand[a][13:7];
    assign operand_low = {1'b0, soft_operand[a][6:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_hh <= '0;
        product_hl <= '0;
        product_lh <= '0;
        product_ll <= '0;
      end else begin
        product_hh <= 17'(operand_high) * 17'(gain_high);
        product_hl <= 17'(operand_high) * 17'(gain_low);
        product_lh <= 18'(operand_low) * 18'(gain_high);
        product_ll <= 18'(operand_low) * 18'(gain_low);
      end
    end

    assign soft_scaled = 18'(((34'(product_hh) <<< 17) + (34'(product_hl) <<< 7) + (34'(product_lh) <<< 10) + 34'(product_ll)) >>> 16);

    assign soft_next[a] = (soft_scaled > 18'sd7) ? 4'd7 : (soft_scaled < -18'sd8) ? 4'd8 : soft_scaled[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_i <= '0;
      soft_q <= '0;
    end else if (valid[5] && output_pass) begin
      soft_i <= soft_next[0];
      soft_q <= soft_next[1];
    end
  end

  assign soft_byte = {soft_i, soft_q};

  // pass end, the last stage holds the final word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      pass_done <= 1'b0;
    end else if (func_hold) begin
      soft_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      soft_valid <= valid[5] && output_pass;
      pass_done <= valid[5] && !(|valid[4:1]) && !reading && busy;
    end
  end

endmodule
