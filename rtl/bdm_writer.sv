module bdm_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        func_hold,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        in_valid,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_seed,
  input  logic [11:0] cfg_level,
  input  logic [7:0]  cfg_scale,
  output logic        mem_wr_en,
  output logic        mem_wr_buf,
  output logic [1:0]  mem_wr_bank,
  output logic [9:0]  mem_wr_addr,
  output logic [15:0] mem_wr_data,
  output logic        buf_ready,
  output logic        buf_ready_index,
  input  logic [1:0]  buf_release,
  input  logic [1:0]  buf_processing,
  output logic [1:0]  buf_state0,
  output logic [1:0]  buf_state1,
  output logic        ev_overrun,
  output logic        ev_trunc,
  output logic        writer_busy,
  input  logic        ctx_buf,
  input  logic [3:0]  ctx_seg,
  output logic [15:0] ctx_corr_re,
  output logic [15:0] ctx_corr_im,
  output logic [31:0] ctx_freq_re,
  output logic [31:0] ctx_freq_im,
  output logic [15:0] ctx_seed,
  output logic [11:0] ctx_level,
  output logic [7:0]  ctx_scale
);

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic               sample_valid;
  logic               sample_live;
  logic               sample_enable;
  logic [15:0]        sample_seed;
  logic [11:0]        sample_level;
  logic [7:0]         sample_scale;
  logic               armed;
  logic               burst_active;
  logic               burst_kept;
  logic [11:0]        sample_count;
  logic               fill_buf;
  logic [1:0]         buf_filling;
  logic [1:0]         buf_full;
  logic [15:0]        lfsr;

  logic               take;
  logic               burst_first;
  logic               fill_free;
  logic               accept;
  logic               overrun;
  logic               keep;
  logic               burst_last;
  logic               truncate;
  logic               abandon;
  logic [11:0]        sample_index;
  logic [15:0]        chip_state;
  logic               chip_i;
  logic               chip_q;
  logic signed [8:0]  term_i;
  logic signed [8:0]  term_q;
  logic signed [8:0]  cross_q;
  logic signed [8:0]  cross_i;
  logic signed [17:0] chip_re;
  logic signed [17:0] chip_im;

  logic signed [17:0] corr_re;
  logic signed [17:0] corr_im;
  logic               seg_end;
  logic [3:0]         seg_index;
  logic               seg_buf;
  logic signed [15:0] corr_store_re [16];
  logic signed [15:0] corr_store_im [16];
  logic signed [31:0] freq_re [2];
  logic signed [31:0] freq_im [2];
  logic [15:0]        seed_store [2];
  logic [11:0]        level_store [2];
  logic [7:0]         scale_store [2];

  logic signed [13:0] coarse_re;
  logic signed [13:0] coarse_im;
  logic [11:0]        coarse_prev_re;
  logic [11:0]        coarse_prev_im;
  logic               product_busy;
  logic [2:0]         product_digit;
  logic               product_buf;
  logic               product_last;
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;
  logic               product_first;
  logic               product_final;
  logic               product_done;
  logic signed [13:0] multiplicand_re;
  logic signed [13:0] multiplicand_im;
  logic [2:0]         digit_re;
  logic [2:0]         digit_im;
  logic signed [28:0] partial_re_re;
  logic signed [28:0] partial_im_im;
  logic signed [28:0] partial_re_im;
  logic signed [28:0] partial_im_re;
  logic signed [28:0] carry_re;
  logic signed [28:0] carry_im;
  logic signed [28:0] product_base_re;
  logic signed [28:0] product_base_im;
  logic signed [28:0] product_next_re;
  logic signed [28:0] product_next_im;
  logic signed [31:0] freq_sum_re;
  logic signed [31:0] freq_sum_im;

  // radix-4 booth multiple of the multiplicand, complemented when negative; the caller adds the carry
  function automatic logic signed [28:0] booth_term(input logic [2:0] digit, input logic negate,
                                                    input logic signed [13:0] multiplicand);
    logic signed [28:0] multiple;
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: multiple = 29'(multiplicand);
      3'b011, 3'b100: multiple = 29'(multiplicand) <<< 1;
      default: multiple = '0;
    endcase
    return (digit[2] ^ negate) ? ~multiple : multiple;
  endfunction

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_valid <= 1'b0;
      sample_live <= 1'b0;
    end else if (func_hold) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_valid <= 1'b0;
      sample_live <= 1'b0;
    end else begin
      sample_i <= in_i;
      sample_q <= in_q;
      sample_valid <= in_valid;
      sample_live <= 1'b1;
    end
  end

  // the registers as they were before the edge that took the sample, so that a write applied on that edge
  // reaches only the samples after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_enable <= 1'b1;
      sample_seed <= 16'hACE1;
      sample_level <= 12'h32A;
      sample_scale <= 8'h40;
    end else begin
      sample_enable <= cfg_enable;
      sample_seed <= cfg_seed;
      sample_level <= cfg_level;
      sample_scale <= cfg_scale;
    end
  end

  // framing
  assign take = sample_valid && armed && sample_enable;
  assign burst_first = take && !burst_active;
  assign fill_free = !buf_filling[fill_buf] && !buf_full[fill_buf];
  assign accept = burst_first && fill_free;
  assign overrun = burst_first && !fill_free;
  assign keep = accept || (take && burst_active && burst_kept);
  assign burst_last = take && burst_active && sample_count == 12'd4095;
  assign truncate = burst_active && burst_kept && !sample_valid;
  assign abandon = burst_active && burst_kept && !sample_enable;
  assign sample_index = burst_active ? sample_count : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      burst_active <= 1'b0;
      burst_kept <= 1'b0;
      sample_count <= '0;
      fill_buf <= 1'b0;
      ev_overrun <= 1'b0;
      ev_trunc <= 1'b0;
    end else if (func_hold) begin
      armed <= 1'b0;
      burst_active <= 1'b0;
      burst_kept <= 1'b0;
      sample_count <= '0;
      fill_buf <= 1'b0;
      ev_overrun <= 1'b0;
      ev_trunc <= 1'b0;
    end else begin
      armed <= sample_enable && (armed || (sample_live && !sample_valid));
      ev_overrun <= overrun;
      ev_trunc <= truncate;
      if (!sample_enable || !sample_valid || burst_last) begin
        burst_active <= 1'b0;
        sample_count <= '0;
      end else if (take) begin
        burst_active <= 1'b1;
        sample_count <= sample_index + 12'd1;
      end
      if (burst_first) begin
        burst_kept <= accept;
      end
      if (burst_last && burst_kept) begin
        fill_buf <= !fill_buf;
      end
    end
  end

  // buffer states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_filling <= '0;
      buf_full <= '0;
    end else if (func_hold) begin
      buf_filling <= '0;
      buf_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (accept && fill_buf == 1'(b)) begin
          buf_filling[b] <= 1'b1;
        end else if ((truncate || abandon) && fill_buf == 1'(b)) begin
          buf_filling[b] <= 1'b0;
        end else if (product_done && product_last && product_buf == 1'(b)) begin
          buf_filling[b] <= 1'b0;
        end
        if (product_done && product_last && product_buf == 1'(b)) begin
          buf_full[b] <= 1'b1;
        end else if (buf_release[b]) begin
          buf_full[b] <= 1'b0;
        end
      end
    end
  end

  assign buf_state0 = buf_full[0] ? {1'b1, buf_processing[0]} : {1'b0, buf_filling[0]};
  assign buf_state1 = buf_full[1] ? {1'b1, buf_processing[1]} : {1'b0, buf_filling[1]};

  // pilot chips, two generator steps per sample
  assign chip_state = burst_active ? lfsr : sample_seed;
  assign chip_i = chip_state[15] ^ chip_state[14] ^ chip_state[12] ^ chip_state[3];
  assign chip_q = chip_state[14] ^ chip_state[13] ^ chip_state[11] ^ chip_state[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= '0;
    end else if (keep) begin
      lfsr <= {chip_state[13:0], chip_i, chip_q};
    end
  end

  // sample times conjugate pilot
  assign term_i = chip_i ? -9'(sample_i) : 9'(sample_i);
  assign term_q = chip_q ? -9'(sample_q) : 9'(sample_q);
  assign chip_re = 18'(term_i) + 18'(term_q);
  assign cross_q = chip_i ? -9'(sample_q) : 9'(sample_q);
  assign cross_i = chip_q ? 9'(sample_i) : -9'(sample_i);
  assign chip_im = 18'(cross_q) + 18'(cross_i);

  // memory write and segment correlation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wr_en <= 1'b0;
      mem_wr_buf <= 1'b0;
      mem_wr_bank <= '0;
      mem_wr_addr <= '0;
      mem_wr_data <= '0;
      seg_end <= 1'b0;
      seg_index <= '0;
      seg_buf <= 1'b0;
    end else if (func_hold) begin
      mem_wr_en <= 1'b0;
      mem_wr_buf <= 1'b0;
      mem_wr_bank <= '0;
      mem_wr_addr <= '0;
      mem_wr_data <= '0;
      seg_end <= 1'b0;
      seg_index <= '0;
      seg_buf <= 1'b0;
    end else begin
      mem_wr_en <= keep;
      mem_wr_buf <= fill_buf;
      mem_wr_bank <= sample_index[1:0];
      mem_wr_addr <= sample_index[11:2];
      mem_wr_data <= {sample_i, sample_q};
      seg_end <= keep && sample_index[7:0] == 8'd255;
      seg_index <= sample_index[11:8];
      seg_buf <= fill_buf;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_re <= '0;
      corr_im <= '0;
    end else if (keep) begin
      if (sample_index[7:0] == 8'd0) begin
        corr_re <= chip_re;
        corr_im <= chip_im;
      end else begin
        corr_re <= corr_re + chip_re;
        corr_im <= corr_im + chip_im;
      end
    end
  end

  // one correlation store serves both buffers, because the estimator reads it within 50 cycles of taking a buffer
  // and a burst in the other buffer stores its first segment no earlier than 240 cycles after that take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        corr_store_re[s] <= '0;
        corr_store_im[s] <= '0;
      end
    end else if (seg_end) begin
      corr_store_re[seg_index] <= 16'(corr_re >>> 2);
      corr_store_im[seg_index] <= 16'(corr_im >>> 2);
    end
  end

  // burst context copied at the first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        seed_store[b] <= '0;
        level_store[b] <= '0;
        scale_store[b] <= '0;
      end
    end else if (accept) begin
      seed_store[fill_buf] <= sample_seed;
      level_store[fill_buf] <= sample_level;
      scale_store[fill_buf] <= sample_scale;
    end
  end

  // frequency sum, one radix-4 digit of the previous correlation per cycle
  assign product_first = seg_end && seg_index != 4'd0;
  assign product_final = product_busy && product_digit == 3'd0;
  assign multiplicand_re = product_first ? 14'(corr_re >>> 4) : coarse_re;
  assign multiplicand_im = product_first ? 14'(corr_im >>> 4) : coarse_im;

  always_comb begin
    if (product_first) begin
      digit_re = coarse_re[13:11];
      digit_im = coarse_im[13:11];
    end else begin
      case (product_digit)
        3'd5: digit_re = coarse_prev_re[11:9];
        3'd4: digit_re = coarse_prev_re[9:7];
        3'd3: digit_re = coarse_prev_re[7:5];
        3'd2: digit_re = coarse_prev_re[5:3];
        3'd1: digit_re = coarse_prev_re[3:1];
        default: digit_re = {coarse_prev_re[1:0], 1'b0};
      endcase
      case (product_digit)
        3'd5: digit_im = coarse_prev_im[11:9];
        3'd4: digit_im = coarse_prev_im[9:7];
        3'd3: digit_im = coarse_prev_im[7:5];
        3'd2: digit_im = coarse_prev_im[5:3];
        3'd1: digit_im = coarse_prev_im[3:1];
        default: digit_im = {coarse_prev_im[1:0], 1'b0};
      endcase
    end
  end

  assign partial_re_re = booth_term(digit_re, 1'b0, multiplicand_re);
  assign partial_im_im = booth_term(digit_im, 1'b0, multiplicand_im);
  assign partial_re_im = booth_term(digit_re, 1'b0, multiplicand_im);
  assign partial_im_re = booth_term(digit_im, 1'b1, multiplicand_re);
  assign carry_re = 29'(digit_re[2]) + 29'(digit_im[2]);
  assign carry_im = 29'(digit_re[2]) + 29'(!digit_im[2]);

  assign product_base_re = product_first ? '0 : product_re <<< 2;
  assign product_base_im = product_first ? '0 : product_im <<< 2;
  assign product_next_re = product_base_re + partial_re_re + partial_im_im + carry_re;
  assign product_next_im = product_base_im + partial_re_im + partial_im_re + carry_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_re <= '0;
      coarse_im <= '0;
      coarse_prev_re <= '0;
      coarse_prev_im <= '0;
    end else if (seg_end) begin
      coarse_re <= 14'(corr_re >>> 4);
      coarse_im <= 14'(corr_im >>> 4);
      coarse_prev_re <= coarse_re[11:0];
      coarse_prev_im <= coarse_im[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_busy <= 1'b0;
      product_done <= 1'b0;
      product_digit <= '0;
      product_buf <= 1'b0;
      product_last <= 1'b0;
      product_re <= '0;
      product_im <= '0;
    end else if (func_hold) begin
      product_busy <= 1'b0;
      product_done <= 1'b0;
      product_digit <= '0;
      product_buf <= 1'b0;
      product_last <= 1'b0;
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_done <= product_final && !(accept && product_buf == fill_buf);
      if (product_first) begin
        product_busy <= 1'b1;
        product_digit <= 3'd5;
        product_buf <= seg_buf;
        product_last <= seg_index == 4'd15;
      end else if (accept && product_buf == fill_buf) begin
        product_busy <= 1'b0;
      end else if (product_busy) begin
        product_busy <= product_digit != 3'd0;
        product_digit <= product_digit - 3'd1;
      end
      if (product_first || product_busy) begin
        product_re <= product_next_re;
        product_im <= product_next_im;
      end
    end
  end

  assign freq_sum_re = freq_re[product_buf] + 32'(product_re);
  assign freq_sum_im = freq_im[product_buf] + 32'(product_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        freq_re[b] <= '0;
        freq_im[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (accept && fill_buf == 1'(b)) begin
          freq_re[b] <= '0;
          freq_im[b] <= '0;
        end else if (product_done && product_buf == 1'(b)) begin
          freq_re[b] <= freq_sum_re;
          freq_im[b] <= freq_sum_im;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_ready <= 1'b0;
      buf_ready_index <= 1'b0;
    end else if (func_hold) begin
      buf_ready <= 1'b0;
      buf_ready_index <= 1'b0;
    end else begin
      buf_ready <= product_done && product_last;
      buf_ready_index <= product_buf;
    end
  end

  // context read
  assign ctx_corr_re = corr_store_re[ctx_seg];
  assign ctx_corr_im = corr_store_im[ctx_seg];
  assign ctx_freq_re = freq_re[ctx_buf];
  assign ctx_freq_im = freq_im[ctx_buf];
  assign ctx_seed = seed_store[ctx_buf];
  assign ctx_level = level_store[ctx_buf];
  assign ctx_scale = scale_store[ctx_buf];

  assign writer_busy = func_hold || in_valid || sample_valid || !sample_live || (armed != sample_enable) || (sample_enable != cfg_enable)
                       || burst_active || mem_wr_en || seg_end || product_busy || product_done || buf_ready
                       || ev_overrun || ev_trunc || buf_release != 2'b00;

endmodule
