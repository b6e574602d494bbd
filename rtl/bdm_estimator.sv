module bdm_estimator #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        func_hold,
  input  logic        buf_ready,
  input  logic        buf_ready_index,
  output logic [1:0]  buf_release,
  output logic [1:0]  buf_processing,
  output logic        ctx_buf,
  output logic [3:0]  ctx_seg,
  input  logic [15:0] ctx_corr_re,
  input  logic [15:0] ctx_corr_im,
  input  logic [31:0] ctx_freq_re,
  input  logic [31:0] ctx_freq_im,
  input  logic [15:0] ctx_seed,
  input  logic [11:0] ctx_level,
  input  logic [7:0]  ctx_scale,
  output logic        pass_start,
  output logic        pass_output,
  output logic        pass_buf,
  output logic [23:0] freq,
  output logic [23:0] phase,
  output logic [11:0] pilot_amp,
  output logic [15:0] data_amp,
  output logic [19:0] soft_gain,
  output logic [15:0] seed,
  input  logic        seg_valid,
  input  logic [LANES-1:0][26:0] seg_re,
  input  logic [LANES-1:0][26:0] seg_im,
  input  logic        pass_done,
  output logic        ev_done,
  output logic [15:0] last_freq,
  output logic [11:0] last_level,
  output logic        engine_busy
);

  typedef enum logic [2:0] {
    IDLE,
    FREQ_START,
    FREQ_WAIT,
    ROTATE,
    PHASE_WAIT,
    PASS,
    UPDATE,
    OUTPUT
  } state_t;

  typedef enum logic [1:0] {
    USE_ROTATE,
    USE_FREQ,
    USE_GAIN
  } use_t;

  // lanes start reading in the cycle after pass_start, so the last output read is 2048 cycles after it
  localparam logic [11:0] OUTPUT_READS = 12'd2048;

  state_t             state;
  logic [1:0]         pass_index;
  logic [5:0]         tick;
  logic [11:0]        out_count;
  logic [1:0]         pending;
  logic               oldest;
  logic               take;
  logic               take_index;
  logic               done_delay;

  logic [24:0]        theta;
  logic [9:0]         cosine;
  logic [9:0]         sine;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [15:0] factor_a0;
  logic signed [15:0] factor_a1;
  logic signed [9:0]  factor_b0;
  logic signed [9:0]  factor_b1;
  logic signed [25:0] product0;
  logic signed [25:0] product1;
  logic signed [28:0] pair;
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  logic signed [35:0] acc_addend;
  logic signed [35:0] acc_sum;

  logic               mul_go;
  logic               mul_rotate;
  logic               mul_rotate_im;
  logic               mul_block;
  logic               mul_im;
  logic               mul_low;
  use_t               mul_use;
  logic               product_valid;
  logic               product_im;
  logic               product_low;
  use_t               product_use;
  logic               pair_valid;
  logic               pair_im;
  logic               pair_low;
  use_t               pair_use;

  logic signed [26:0] seg_total_re [LANES];
  logic signed [26:0] seg_total_im [LANES];
  logic signed [26:0] seg_sum_re;
  logic signed [26:0] seg_sum_im;
  logic signed [15:0] block_re;
  logic signed [15:0] block_im;
  logic signed [30:0] total_re;
  logic signed [30:0] total_im;
  logic               sum_valid;
  logic               block_valid;
  logic               block_busy;
  logic [1:0]         block_step;
  logic [3:0]         seg_count;
  logic               last_block;

  logic               cordic_a_start;
  logic signed [35:0] cordic_a_x;
  logic signed [35:0] cordic_a_y;
  logic               cordic_a_done;
  logic signed [15:0] cordic_a_angle;
  logic        [37:0] cordic_a_magnitude;
  logic               cordic_b_start;
  logic               cordic_b_done;
  logic signed [15:0] cordic_b_angle;
  logic        [32:0] cordic_b_magnitude;

  logic               gain_trigger;
  logic [3:0]         gain_stage;
  logic [32:0]        magnitude;
  logic               magnitude_high;
  logic [26:0]        amplitude_product;
  logic [26:0]        amplitude_shifted;
  logic [11:0]        amplitude_clamped;
  logic               gain_done;
  logic               gain_ready;
  logic               freq_done;
  logic [23:0]        phase_part;
  logic signed [23:0] freq_step;
  logic [23:0]        phase_back;

  logic [15:0]        divisor;
  logic [17:0]        divisor3;
  logic [15:0]        remainder;
  logic [19:0]        quotient;
  logic [3:0]         divide_count;
  logic               divide_busy;
  logic               divide_done;
  logic               divide_last;
  logic [17:0]        partial;
  // the two bits below the sign are zero whenever the difference is taken as the remainder
  // verilator lint_off UNUSEDSIGNAL
  logic [18:0]        trial_one;
  logic [18:0]        trial_two;
  logic [18:0]        trial_three;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]         digit;
  logic [15:0]        remainder_next;

  logic               turnaround_done;

  // buffer queue, oldest completion first
  assign take = state == IDLE && (pending != 2'b00 || buf_ready);
  assign take_index = (pending == 2'b00) ? buf_ready_index : (pending[oldest] ? oldest : !oldest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      oldest <= 1'b0;
    end else if (func_hold) begin
      pending <= '0;
      oldest <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (buf_ready && buf_ready_index == 1'(b) && !(take && take_index == 1'(b))) begin
          pending[b] <= 1'b1;
        end else if (take && take_index == 1'(b)) begin
          pending[b] <= 1'b0;
        end
      end
      if (take) begin
        oldest <= !take_index;
      end else if (buf_ready && pending == 2'b00) begin
        oldest <= buf_ready_index;
      end
    end
  end

  // sequencer
  assign last_block = block_valid && seg_count == 4'd15;
  assign turnaround_done = state == UPDATE && (freq_done || cordic_a_done) && gain_ready
                           && (pass_index == 2'd0 || divide_done || divide_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_index <= '0;
      tick <= '0;
      out_count <= '0;
      ctx_buf <= 1'b0;
      ctx_seg <= '0;
      pass_buf <= 1'b0;
      pass_start <= 1'b0;
      pass_output <= 1'b0;
      buf_processing <= '0;
      buf_release <= '0;
      done_delay <= 1'b0;
      ev_done <= 1'b0;
      last_freq <= '0;
      last_level <= '0;
    end else if (func_hold) begin
      state <= IDLE;
      pass_index <= '0;
      tick <= '0;
      out_count <= '0;
      ctx_buf <= 1'b0;
      ctx_seg <= '0;
      pass_buf <= 1'b0;
      pass_start <= 1'b0;
      pass_output <= 1'b0;
      buf_processing <= '0;
      buf_release <= '0;
      done_delay <= 1'b0;
      ev_done <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      buf_release <= '0;
      done_delay <= 1'b0;
      ev_done <= done_delay;
      tick <= tick + 6'd1;
      if (done_delay) begin
        last_freq <= freq[23:8];
        last_level <= pilot_amp;
      end
      // the writer frees the buffer on the edge after the release, so the state shown never falls back to full
      for (int b = 0; b < 2; b++) begin
        if (buf_release[b]) begin
          buf_processing[b] <= 1'b0;
        end
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= FREQ_START;
            ctx_buf <= take_index;
            pass_buf <= take_index;
            buf_processing <= 2'b01 << take_index;
            pass_index <= 2'd0;
          end
        end
        FREQ_START: begin
          state <= FREQ_WAIT;
        end
        FREQ_WAIT: begin
          if (cordic_a_done) begin
            state <= ROTATE;
            tick <= '0;
            ctx_seg <= '0;
          end
        end
        ROTATE: begin
          if (tick[0] && tick <= 6'd29) begin
            ctx_seg <= ctx_seg + 4'd1;
          end
          if (tick == 6'd35) begin
            state <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (gain_ready) begin
            state <= PASS;
            pass_start <= 1'b1;
            pass_output <= 1'b0;
          end
        end
        PASS: begin
          if (last_block) begin
            state <= UPDATE;
            tick <= '0;
          end
        end
        UPDATE: begin
          if (turnaround_done) begin
            pass_start <= 1'b1;
            pass_index <= pass_index + 2'd1;
            out_count <= '0;
            if (pass_index == 2'd0) begin
              state <= PASS;
              pass_output <= 1'b0;
            end else begin
              state <= OUTPUT;
              pass_output <= 1'b1;
            end
          end
        end
        OUTPUT: begin
          out_count <= out_count + 12'd1;
          if (out_count == OUTPUT_READS) begin
            buf_release <= 2'b01 << pass_buf;
          end
          if (pass_done) begin
            state <= IDLE;
            done_delay <= 1'b1;
          end
        end
      endcase
    end
  end

  assign engine_busy = state != IDLE || pending != 2'b00 || done_delay || ev_done;

  // rotation of the coarse correlations by the segment share of the frequency
  bdm_sincos u_sincos (
    .clk(clk),
    .rst_n(rst_n),
    .index(theta[24:15]),
    .cosine(cosine),
    .sine(sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (state == FREQ_WAIT && cordic_a_done) begin
      theta <= (25'(cordic_a_angle) <<< 8) - 25'(cordic_a_angle);
    end else if (state == ROTATE && tick[0]) begin
      theta <= theta + {freq[15:0], 9'd0};
    end
  end

  // operands: X holds a correlation, a block correlation or the pilot amplitude, Y the previous block or 8 * level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re <= '0;
      x_im <= '0;
      y_re <= '0;
      y_im <= '0;
    end else begin
      if (state == ROTATE && !tick[0]) begin
        x_re <= ctx_corr_re;
        x_im <= ctx_corr_im;
      end else if (sum_valid) begin
        x_re <= block_re;
        x_im <= block_im;
      end else if (gain_stage[0]) begin
        x_re <= 16'(amplitude_clamped);
        x_im <= 16'(amplitude_clamped);
      end
      if (sum_valid) begin
        y_re <= x_re;
        y_im <= x_im;
      end else if (gain_trigger) begin
        y_re <= {1'b0, ctx_level, 3'd0};
        y_im <= {1'b0, ctx_level, 3'd0};
      end
    end
  end

  // operand selects come from registers to keep the select logic out of the multiplier path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_rotate <= 1'b0;
      mul_rotate_im <= 1'b0;
      mul_block <= 1'b0;
    end else if (func_hold) begin
      mul_rotate <= 1'b0;
      mul_rotate_im <= 1'b0;
      mul_block <= 1'b0;
    end else begin
      mul_rotate <= state == ROTATE && tick <= 6'd31;
      mul_rotate_im <= tick[0];
      mul_block <= sum_valid && seg_count != 4'd0;
    end
  end

  // two 16 x 10 multipliers; a rotation takes two cycles, real part first, and a block product four,
  // because the previous block enters as its upper and lower bytes
  always_comb begin
    mul_go = 1'b0;
    mul_im = 1'b0;
    mul_low = 1'b0;
    mul_use = USE_ROTATE;
    if (mul_rotate) begin
      mul_go = 1'b1;
      mul_im = mul_rotate_im;
    end else if (mul_block) begin
      mul_go = 1'b1;
      mul_use = USE_FREQ;
    end else if (block_busy) begin
      mul_go = 1'b1;
      mul_im = block_step[1];
      mul_low = block_step[0];
      mul_use = USE_FREQ;
    end else if (gain_stage[1]) begin
      mul_go = 1'b1;
      mul_use = USE_GAIN;
    end
  end

  assign factor_a0 = mul_im ? x_im : x_re;
  assign factor_a1 = mul_im ? x_re : x_im;

  always_comb begin
    if (mul_rotate) begin
      factor_b0 = cosine;
      factor_b1 = sine;
    end else begin
      factor_b0 = mul_low ? {2'd0, y_re[7:0]} : 10'(signed'(y_re[15:8]));
      factor_b1 = (mul_low || mul_use == USE_GAIN) ? {2'd0, y_im[7:0]} : 10'(signed'(y_im[15:8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_busy <= 1'b0;
      block_step <= '0;
    end else if (func_hold) begin
      block_busy <= 1'b0;
      block_step <= '0;
    end else if (mul_block) begin
      block_busy <= 1'b1;
      block_step <= 2'd1;
    end else if (block_busy) begin
      block_busy <= block_step != 2'd3;
      block_step <= block_step + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0 <= '0;
      product1 <= '0;
      product_valid <= 1'b0;
      product_im <= 1'b0;
      product_low <= 1'b0;
      product_use <= USE_ROTATE;
      pair <= '0;
      pair_valid <= 1'b0;
      pair_im <= 1'b0;
      pair_low <= 1'b0;
      pair_use <= USE_ROTATE;
    end else if (func_hold) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      if (mul_go) begin
        product0 <= factor_a0 * factor_b0;
        product1 <= factor_a1 * factor_b1;
      end
      product_valid <= mul_go;
      product_im <= mul_im;
      product_low <= mul_low;
      product_use <= mul_use;
      if (product_valid) begin
        if (product_use == USE_GAIN) begin
          pair <= (29'(product0) <<< 8) + 29'(product1);
        end else if (product_im) begin
          pair <= 29'(product0) - 29'(product1);
        end else begin
          pair <= 29'(product0) + 29'(product1);
        end
      end
      pair_valid <= product_valid && product_use != USE_GAIN;
      pair_im <= product_im;
      pair_low <= product_low;
      pair_use <= product_use;
    end
  end

  // accumulator holds the rotated pilot sum P in the estimate and the frequency sum Fr in a refinement pass
  always_comb begin
    if (pair_use == USE_ROTATE) begin
      acc_addend = 36'(pair >>> 9);
    end else if (pair_low) begin
      acc_addend = 36'(pair);
    end else begin
      acc_addend = 36'(pair) <<< 8;
    end
  end

  assign acc_sum = (pair_im ? acc_im : acc_re) + acc_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if ((state == FREQ_WAIT && cordic_a_done) || pass_start) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (pair_valid) begin
      if (pair_im) begin
        acc_im <= acc_sum;
      end else begin
        acc_re <= acc_sum;
      end
    end
  end

  // lane reduction, exact in 27 bits because the sum of a segment's 256 residuals fits
  assign seg_total_re[0] = seg_re[0];
  assign seg_total_im[0] = seg_im[0];

  for (genvar k = 1; k < LANES; k++) begin : g_reduce
    assign seg_total_re[k] = seg_total_re[k-1] + seg_re[k];
    assign seg_total_im[k] = seg_total_im[k-1] + seg_im[k];
  end

  assign block_re = saturate(19'(seg_sum_re >>> 8));
  assign block_im = saturate(19'(seg_sum_im >>> 8));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_sum_re <= '0;
      seg_sum_im <= '0;
      sum_valid <= 1'b0;
      block_valid <= 1'b0;
      seg_count <= '0;
      total_re <= '0;
      total_im <= '0;
    end else if (func_hold) begin
      sum_valid <= 1'b0;
      block_valid <= 1'b0;
      seg_count <= '0;
    end else begin
      sum_valid <= seg_valid && state == PASS;
      if (seg_valid) begin
        seg_sum_re <= seg_total_re[LANES-1];
        seg_sum_im <= seg_total_im[LANES-1];
      end
      block_valid <= sum_valid;
      if (pass_start) begin
        seg_count <= '0;
      end else if (block_valid) begin
        seg_count <= seg_count + 4'd1;
      end
      if (sum_valid) begin
        if (seg_count != 4'd0) begin
          total_re <= total_re + 31'(seg_sum_re);
          total_im <= total_im + 31'(seg_sum_im);
        end else begin
          total_re <= 31'(seg_sum_re);
          total_im <= 31'(seg_sum_im);
        end
      end
    end
  end

  // saturate the block correlation to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(value);
    end
  endfunction

  // angle and magnitude
  assign cordic_a_start = state == FREQ_START || (state == ROTATE && tick == 6'd35) || (state == UPDATE && tick == 6'd5);
  assign cordic_a_x = (state == FREQ_START) ? 36'(signed'(ctx_freq_re)) : acc_re;
  assign cordic_a_y = (state == FREQ_START) ? 36'(signed'(ctx_freq_im)) : acc_im;
  assign cordic_b_start = state == PASS && last_block;

  bdm_cordic #(
    .WIDTH(36)
  ) u_cordic_a (
    .clk(clk),
    .rst_n(rst_n),
    .func_hold(func_hold),
    .start(cordic_a_start),
    .x_in(cordic_a_x),
    .y_in(cordic_a_y),
    .done(cordic_a_done),
    .angle(cordic_a_angle),
    .magnitude(cordic_a_magnitude)
  );

  bdm_cordic #(
    .WIDTH(31)
  ) u_cordic_b (
    .clk(clk),
    .rst_n(rst_n),
    .func_hold(func_hold),
    .start(cordic_b_start),
    .x_in(total_re),
    .y_in(total_im),
    .done(cordic_b_done),
    .angle(cordic_b_angle),
    .magnitude(cordic_b_magnitude)
  );

  // gain: pa from the magnitude, then da = pa * level / 256 on multiplier 0
  assign gain_trigger = (state == PHASE_WAIT && cordic_a_done) || (state == UPDATE && cordic_b_done);
  assign gain_ready = gain_done || gain_stage[3];
  assign magnitude = (state == PHASE_WAIT) ? cordic_a_magnitude[32:0] : cordic_b_magnitude;
  assign magnitude_high = state == PHASE_WAIT && cordic_a_magnitude[37:33] != 5'd0;
  assign amplitude_shifted = (state == PHASE_WAIT) ? amplitude_product : 27'(amplitude_product[26:6]);
  assign amplitude_clamped = (amplitude_shifted > 27'd4095) ? 12'd4095 : amplitude_shifted[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_stage <= '0;
      gain_done <= 1'b0;
      amplitude_product <= '0;
      pilot_amp <= '0;
      data_amp <= '0;
    end else if (func_hold) begin
      gain_stage <= '0;
      gain_done <= 1'b0;
      pilot_amp <= '0;
      data_amp <= '0;
    end else begin
      gain_stage <= {gain_stage[2:0], gain_trigger};
      if (gain_trigger) begin
        amplitude_product <= magnitude_high ? '1 : 27'(((40'(magnitude) << 6) + (40'(magnitude) << 4) - (40'(magnitude) << 1)) >> 14);
      end
      if (gain_stage[0]) begin
        pilot_amp <= amplitude_clamped;
      end
      if (gain_stage[3]) begin
        data_amp <= pair[26:11];
      end
      if (pass_start) begin
        gain_done <= 1'b0;
      end else if (gain_stage[3]) begin
        gain_done <= 1'b1;
      end
    end
  end

  // frequency and phase
  assign freq_step = 24'(cordic_a_angle);
  assign phase_back = 24'(((28'(freq_step) <<< 12) - 28'(freq_step)) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      phase <= '0;
      phase_part <= '0;
      freq_done <= 1'b0;
      seed <= '0;
    end else if (func_hold) begin
      freq <= '0;
      phase <= '0;
      freq_done <= 1'b0;
      seed <= '0;
    end else begin
      if (state == FREQ_START) begin
        seed <= ctx_seed;
      end
      if (state == FREQ_WAIT && cordic_a_done) begin
        freq <= freq_step;
      end else if (state == UPDATE && cordic_a_done) begin
        freq <= freq + freq_step;
      end
      if (state == PHASE_WAIT && cordic_a_done) begin
        phase <= {cordic_a_angle, 8'd0};
      end else if (state == UPDATE && cordic_a_done) begin
        phase <= phase_part - phase_back;
      end
      if (cordic_b_done) begin
        phase_part <= phase + {cordic_b_angle, 8'd0};
      end
      if (pass_start) begin
        freq_done <= 1'b0;
      end else if (state == UPDATE && cordic_a_done) begin
        freq_done <= 1'b1;
      end
    end
  end

  // soft gain, radix-4 restoring division of scale * 4096 by da; da = 0 gives all ones as required
  assign divide_last = divide_busy && divide_count == 4'd9;
  assign partial = {remainder, quotient[19:18]};
  assign trial_one = {1'b0, partial} - {3'd0, divisor};
  assign trial_two = {1'b0, partial} - {2'd0, divisor, 1'b0};
  assign trial_three = {1'b0, partial} - {1'b0, divisor3};

  always_comb begin
    if (!trial_three[18]) begin
      digit = 2'd3;
      remainder_next = trial_three[15:0];
    end else if (!trial_two[18]) begin
      digit = 2'd2;
      remainder_next = trial_two[15:0];
    end else if (!trial_one[18]) begin
      digit = 2'd1;
      remainder_next = trial_one[15:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      divisor3 <= '0;
      remainder <= '0;
      quotient <= '0;
      divide_count <= '0;
      divide_busy <= 1'b0;
      divide_done <= 1'b0;
      soft_gain <= '0;
    end else if (func_hold) begin
      divide_busy <= 1'b0;
      divide_done <= 1'b0;
      soft_gain <= '0;
    end else begin
      if (gain_stage[3] && state == UPDATE && pass_index == 2'd1) begin
        divisor <= pair[26:11];
        divisor3 <= 18'(pair[26:11]) + {1'b0, pair[26:11], 1'b0};
        remainder <= '0;
        quotient <= {ctx_scale, 12'd0};
        divide_count <= '0;
        divide_busy <= 1'b1;
      end else if (divide_busy) begin
        remainder <= remainder_next;
        quotient <= {quotient[17:0], digit};
        divide_count <= divide_count + 4'd1;
        if (divide_last) begin
          divide_busy <= 1'b0;
          soft_gain <= {quotient[17:0], digit};
        end
      end
      if (pass_start) begin
        divide_done <= 1'b0;
      end else if (divide_last) begin
        divide_done <= 1'b1;
      end
    end
  end

endmodule
