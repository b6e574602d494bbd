module bdm_tap (
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  input  logic       test_mode,
  output logic       tdo,
  output logic       tdo_en,
  output logic       scan_sel,
  output logic       bist_sel,
  output logic       bist_run,
  input  logic       bist_done,
  input  logic [7:0] bist_fail,
  output logic       bsr_capture,
  output logic       bsr_shift,
  output logic       bsr_update,
  output logic       bsr_drive,
  input  logic       bsr_tdo
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_SAMPLE = 4'b0100;
  localparam logic [3:0] IR_CLAMP = 4'b0101;
  localparam logic [3:0] IR_EXTEST = 4'b0110;
  localparam logic [31:0] IDCODE_VALUE = 32'h2B0D1001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic        instr_idcode;
  logic        instr_scan;
  logic        instr_mbist;
  logic        instr_boundary;
  logic        instr_drive;
  logic [31:0] dr_shift;
  logic        done_sync;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // decoded once here so the selects cannot glitch
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instr_idcode <= 1'b1;
      instr_scan <= 1'b0;
      instr_mbist <= 1'b0;
      instr_boundary <= 1'b0;
      instr_drive <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instr_idcode <= 1'b1;
      instr_scan <= 1'b0;
      instr_mbist <= 1'b0;
      instr_boundary <= 1'b0;
      instr_drive <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instr_idcode <= ir_shift == IR_IDCODE;
      instr_scan <= ir_shift == IR_SCAN;
      instr_mbist <= ir_shift == IR_MBIST;
      instr_boundary <= ir_shift == IR_SAMPLE || ir_shift == IR_EXTEST;
      instr_drive <= ir_shift == IR_CLAMP || ir_shift == IR_EXTEST;
    end
  end

  assign scan_sel = test_mode & instr_scan;
  assign bist_sel = test_mode & instr_mbist;

  // boundary-scan register
  assign bsr_capture = instr_boundary && state == CAPTURE_DR;
  assign bsr_shift = instr_boundary && state == SHIFT_DR;
  assign bsr_update = instr_boundary && state == UPDATE_DR;
  assign bsr_drive = instr_drive;

  // data registers
  bdm_sync u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_done),
    .q(done_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (instr_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (instr_mbist) begin
        dr_shift <= {22'd0, bist_fail & {8{done_sync}}, done_sync, bist_run};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (instr_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (instr_mbist) begin
        dr_shift <= {22'd0, tdi, dr_shift[9:1]};
      end else begin
        dr_shift <= {31'd0, tdi};
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if (state == UPDATE_DR && instr_mbist) begin
      bist_run <= dr_shift[0];
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (instr_boundary) begin
        tdo <= bsr_tdo;
      end else begin
        tdo <= dr_shift[0];
      end
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
