`timescale 1ns/1ps

package clary_bdm_decode_pkg;

  localparam int MUXES_MAX = 32;

  string mux_path [MUXES_MAX];
  logic mux_select [MUXES_MAX];
  int mux_changes [MUXES_MAX];
  int muxes = 0;
  int strobe = 0;

endpackage

// Bound into the pad multiplexer cell, whose select pin is the TAP's drive decode, and not reached by a
// path from the bench, because the mutants check simulates a flattened netlist that keeps only cell
// instances, named after the RTL hierarchy.
module clary_bdm_decode_probe (
  input logic select
);

  int index = -1;

  initial begin
    index = clary_bdm_decode_pkg::muxes;
    clary_bdm_decode_pkg::muxes++;
    if (index < clary_bdm_decode_pkg::MUXES_MAX) begin
      clary_bdm_decode_pkg::mux_path[index] = $sformatf("%m");
      clary_bdm_decode_pkg::mux_changes[index] = 0;
    end
  end

  always @(select)
    if (index >= 0 && index < clary_bdm_decode_pkg::MUXES_MAX) begin
      clary_bdm_decode_pkg::mux_select[index] = select;
      clary_bdm_decode_pkg::mux_changes[index]++;
    end

  always @(clary_bdm_decode_pkg::strobe)
    if (index >= 0 && index < clary_bdm_decode_pkg::MUXES_MAX)
      clary_bdm_decode_pkg::mux_select[index] = select;

endmodule

module clary_bdm_decode_tb;

  import clary_bdm_decode_pkg::*;

  localparam int OUTPUTS = 20;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int RANDOM_STEPS = 1500;
  localparam real TCK_HALF_NS = 50.0;
  localparam real TRST_MIN_NS = 100.0;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_CLAMP = 4'b0101;
  localparam logic [3:0] IR_EXTEST = 4'b0110;

  // controller states of IEEE 1149.1
  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;
  localparam int STATES = 16;

  // pins
  logic in_clk = 1'b0;
  logic [7:0] in_i = '0;
  logic [7:0] in_q = '0;
  logic in_valid = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  wire [15:0] out_soft;
  wire out_valid;
  wire out_clk;
  wire spi_miso;
  wire irq;
  tri1 tdo;

  clary_bdm dut (
    .in_clk(in_clk),
    .in_i(in_i),
    .in_q(in_q),
    .in_valid(in_valid),
    .out_soft(out_soft),
    .out_valid(out_valid),
    .out_clk(out_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(test_mode),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .rst_n(rst_n)
  );

  bind sg13g2_mux2_2 clary_bdm_decode_probe u_decode_probe (.select(S));

  real period_ns = 10.0;
  int seed = 1;
  int errors = 0;
  int cycle = -1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      in_clk = ~in_clk;
    end
  end

  always @(posedge in_clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge in_clk);
    #(period_ns * 0.25);
  endtask

  // watchdog
  initial begin
    #1;
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  // the bench's own TAP: state, instruction register and current instruction
  function automatic int next_state(input int state, input bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  function automatic bit drives(input logic [3:0] code);
    return code == IR_EXTEST || code == IR_CLAMP;
  endfunction

  int state = TEST_LOGIC_RESET;
  logic [3:0] ir_shift = 4'b0001;
  logic [3:0] instruction = IR_IDCODE;
  bit expected = 1'b0;
  int expected_changes = 0;
  bit settling = 1'b0;
  logic [15:0] codes_loaded = '0;
  logic [15:0] codes_with_test_mode = '0;
  int states_seen [STATES] = '{default: 0};
  int driven_resets = 0;

  task automatic set_instruction(input logic [3:0] code);
    instruction = code;
    if (drives(code) != expected) begin
      expected = drives(code);
      expected_changes++;
    end
  endtask

  // IDCODE is taken in Test-Logic-Reset from its falling edge at the latest, so between the rising edge
  // that enters it and that falling edge either value of the decode is allowed
  always @(posedge tck or negedge trst_n)
    if (!trst_n) begin
      state = TEST_LOGIC_RESET;
      settling = 1'b0;
      if (expected)
        driven_resets++;
      set_instruction(IR_IDCODE);
    end else begin
      if (state == CAPTURE_IR)
        ir_shift = 4'b0001;
      else if (state == SHIFT_IR)
        ir_shift = {tdi, ir_shift[3:1]};
      state = next_state(state, tms);
      states_seen[state]++;
      settling = state == TEST_LOGIC_RESET && instruction != IR_IDCODE;
    end

  always @(negedge tck)
    if (trst_n) begin
      if (state == UPDATE_IR) begin
        codes_loaded[ir_shift] = 1'b1;
        if (test_mode)
          codes_with_test_mode[ir_shift] = 1'b1;
        set_instruction(ir_shift);
      end else if (state == TEST_LOGIC_RESET) begin
        if (expected)
          driven_resets++;
        set_instruction(IR_IDCODE);
      end
      settling = 1'b0;
    end

  // every select pin against the model, and as many changes as the model has made
  bit checking = 1'b0;
  int baseline [MUXES_MAX];
  int comparisons = 0;

  task automatic compare(input string when);
    strobe++;
    #(0.01);
    for (int m = 0; m < muxes && m < MUXES_MAX; m++) begin
      if (mux_select[m] !== expected)
        fail($sformatf("%s: select %b at %s, instruction %b expects %b", when, mux_select[m], mux_path[m],
                       instruction, expected));
      else if (mux_changes[m] - baseline[m] != expected_changes)
        fail($sformatf("%s: select of %s changed %0d times, the instruction %0d times", when, mux_path[m],
                       mux_changes[m] - baseline[m], expected_changes));
    end
    comparisons++;
  endtask

  always @(posedge tck)
    if (checking) begin
      #(1.0);
      if (!settling)
        compare("after rising tck");
    end

  always @(negedge tck)
    if (checking) begin
      #(1.0);
      compare("after falling tck");
      if (trst_n && state == SHIFT_IR && tdo !== ir_shift[0])
        fail($sformatf("tdo %b in Shift-IR, the model shifts %b", tdo, ir_shift[0]));
      if (trst_n && state != SHIFT_IR && state != SHIFT_DR && tdo !== 1'b1)
        fail("tdo driven outside Shift-IR and Shift-DR");
    end

  always @(trst_n)
    if (checking) begin
      #(1.0);
      compare("after trst_n moved");
    end

  always @(posedge in_clk)
    if (checking) begin
      #(period_ns * 0.3);
      if (!settling)
        compare("in_clk cycle");
    end

  // tap host
  task automatic tap_step(input bit tms_value, input bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  // from Run-Test/Idle and back, optionally through Pause-IR after the second bit
  task automatic load(input logic [3:0] code, input bit pause);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int b = 0; b < 4; b++) begin
      tap_step(b == 3 || (pause && b == 1), code[b]);
      if (pause && b == 1) begin
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
      end
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    if (instruction !== code)
      fail($sformatf("model holds %b after loading %b", instruction, code));
  endtask

  task automatic scan_dr(input int length);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int b = 0; b < length; b++)
      tap_step(b == length - 1, 1'($urandom));
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // tms from Run-Test/Idle to each state, first step in bit 0
  function automatic int path_length(input int target);
    case (target)
      RUN_TEST_IDLE: return 0;
      SELECT_DR: return 1;
      CAPTURE_DR, SELECT_IR: return 2;
      SHIFT_DR, EXIT1_DR, CAPTURE_IR, TEST_LOGIC_RESET: return 3;
      PAUSE_DR, UPDATE_DR, SHIFT_IR, EXIT1_IR: return 4;
      EXIT2_DR, PAUSE_IR, UPDATE_IR: return 5;
      default: return 6;
    endcase
  endfunction

  function automatic logic [7:0] path_bits(input int target);
    case (target)
      SELECT_DR: return 8'b1;
      CAPTURE_DR: return 8'b01;
      SHIFT_DR: return 8'b001;
      EXIT1_DR: return 8'b101;
      PAUSE_DR: return 8'b0101;
      EXIT2_DR: return 8'b10101;
      UPDATE_DR: return 8'b1101;
      SELECT_IR: return 8'b11;
      CAPTURE_IR: return 8'b011;
      SHIFT_IR: return 8'b0011;
      EXIT1_IR: return 8'b1011;
      PAUSE_IR: return 8'b01011;
      EXIT2_IR: return 8'b101011;
      UPDATE_IR: return 8'b11011;
      TEST_LOGIC_RESET: return 8'b111;
      default: return 8'b0;
    endcase
  endfunction

  task automatic walk_to(input int target);
    logic [7:0] bits;
    bits = path_bits(target);
    for (int b = 0; b < path_length(target); b++)
      tap_step(bits[b], 1'($urandom));
    if (state != target)
      fail($sformatf("model in state %0d, walked to %0d", state, target));
  endtask

  task automatic pulse_trst();
    trst_n = 1'b0;
    #(TRST_MIN_NS);
    trst_n = 1'b1;
    #(2 * TCK_HALF_NS);
  endtask

  task automatic find_muxes();
    string names [OUTPUTS];
    int found;
    for (int k = 0; k < 16; k++)
      names[k] = $sformatf("u_out_soft_%0d.", k);
    names[16] = "u_out_valid.";
    names[17] = "u_out_clk.";
    names[18] = "u_spi_miso.";
    names[19] = "u_irq.";
    if (muxes != OUTPUTS)
      fail($sformatf("%0d pad multiplexers, expected %0d", muxes, OUTPUTS));
    foreach (names[n]) begin
      found = 0;
      for (int m = 0; m < muxes && m < MUXES_MAX; m++)
        for (int i = 0; i + names[n].len() <= mux_path[m].len(); i++)
          if (mux_path[m].substr(i, i + names[n].len() - 1) == names[n])
            found++;
      if (found != 1)
        fail($sformatf("%0d pad multiplexers under %s, expected one", found, names[n]));
    end
    $display("decode: %0d pad multiplexers probed", muxes);
  endtask

  initial begin
    int seed_state;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));

    // power-on, as in the main bench
    #(1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    spi_cs_n = 1'b1;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b0;
    wait_cycles(6);
    trst_n = 1'b1;
    rst_n = 1'b1;
    #(2 * TCK_HALF_NS);
    $display("decode seed %0d period %0.3f ns", seed, period_ns);
    find_muxes();
    for (int m = 0; m < muxes && m < MUXES_MAX; m++)
      baseline[m] = mux_changes[m];
    expected_changes = 0;
    compare("after power-on");
    checking = 1'b1;
    tap_step(1'b0, 1'b0);

    // every code from IDCODE, then into EXTEST and CLAMP and out of them, with and without test_mode
    $display("decode: every instruction code");
    for (int pass = 0; pass < 2; pass++) begin
      test_mode = pass;
      for (int code = 0; code < 16; code++) begin
        load(4'(code), code[0] ^ pass[0]);
        scan_dr($urandom_range(1, 12));
        load(IR_EXTEST, 1'b0);
        scan_dr($urandom_range(1, 12));
        load(4'(code), 1'b0);
        load(IR_CLAMP, code[1]);
        load(4'(code), 1'b0);
        wait_cycles(5);
      end
    end

    // scan and BIST selected, a March running, then EXTEST and CLAMP over them
    $display("decode: SCAN and MBIST with test_mode high");
    test_mode = 1'b1;
    load(IR_SCAN, 1'b0);
    in_valid = 1'b1;
    wait_cycles(50);
    in_valid = 1'b0;
    load(IR_EXTEST, 1'b0);
    in_valid = 1'b1;
    wait_cycles(50);
    in_valid = 1'b0;
    load(IR_MBIST, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int b = 0; b < 10; b++)
      tap_step(b == 9, b == 0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    wait_cycles(500);
    load(IR_CLAMP, 1'b0);
    wait_cycles(100);
    load(IR_MBIST, 1'b0);
    wait_cycles(100);
    test_mode = 1'b0;

    // rst_n leaves the TAP alone
    $display("decode: rst_n with EXTEST current");
    load(IR_EXTEST, 1'b0);
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(10);

    // five TMS-high clocks from every state, EXTEST or CLAMP current
    $display("decode: Test-Logic-Reset by TMS from every state");
    for (int target = 0; target < STATES; target++) begin
      load((target % 2) ? IR_CLAMP : IR_EXTEST, 1'b0);
      walk_to(target);
      repeat (5) tap_step(1'b1, 1'($urandom));
      #(1.0);
      if (state != TEST_LOGIC_RESET || instruction != IR_IDCODE)
        fail("model not in Test-Logic-Reset after five TMS-high clocks");
      tap_step(1'b0, 1'b0);
    end

    // trst_n with tck low in several states, with tck high in Update-IR, and held low through activity
    $display("decode: trst_n");
    for (int target = 0; target < STATES; target += 3) begin
      load((target % 2) ? IR_EXTEST : IR_CLAMP, 1'b0);
      walk_to(target);
      pulse_trst();
      tap_step(1'b0, 1'b0);
    end
    load(IR_EXTEST, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int b = 0; b < 4; b++)
      tap_step(b == 3, IR_CLAMP[b]);
    tms = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b1;
    #(TCK_HALF_NS / 2);
    trst_n = 1'b0;
    #(TCK_HALF_NS / 2);
    tck = 1'b0;
    #(TRST_MIN_NS);
    trst_n = 1'b1;
    #(2 * TCK_HALF_NS);
    tap_step(1'b0, 1'b0);
    load(IR_CLAMP, 1'b0);
    trst_n = 1'b0;
    #(TRST_MIN_NS);
    for (int n = 0; n < 40; n++)
      tap_step(1'($urandom), 1'($urandom));
    trst_n = 1'b1;
    #(2 * TCK_HALF_NS);
    tap_step(1'b0, 1'b0);

    // random tms and tdi, with test_mode changing now and then
    $display("decode: random TMS and TDI");
    for (int n = 0; n < RANDOM_STEPS; n++) begin
      if (n % 300 == 150)
        test_mode = ~test_mode;
      tap_step($urandom_range(0, 99) < 35, 1'($urandom));
    end
    test_mode = 1'b0;
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    checking = 1'b0;

    // the walk must have reached what the check is about
    if (codes_loaded != 16'hFFFF)
      fail($sformatf("codes loaded %h, expected all 16", codes_loaded));
    if (codes_with_test_mode != 16'hFFFF)
      fail($sformatf("codes loaded with test_mode high %h, expected all 16", codes_with_test_mode));
    for (int s = 0; s < STATES; s++)
      if (states_seen[s] == 0)
        fail($sformatf("state %0d never reached", s));
    if (driven_resets < STATES)
      fail($sformatf("%0d resets with EXTEST or CLAMP current", driven_resets));
    $display("decode: %0d comparisons, %0d changes of the drive decode, %0d resets with the outputs held",
             comparisons, expected_changes, driven_resets);
    $display("decode done at cycle %0d, %0d errors", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
