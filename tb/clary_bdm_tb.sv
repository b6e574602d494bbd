`timescale 1ns/1ps

module clary_bdm_tb #(
  parameter int LANES = 2
);

  localparam int BURSTS = 8;
  localparam int EXTREME = BURSTS;
  localparam int CASE_BURSTS = BURSTS + 2;
  localparam int SAMPLES = 4096;
  localparam int WORDS = 2048;

  // each refinement pass reads SAMPLES / LANES cycles, so fewer lanes add twice the excess over 1,024
  localparam int PASS_CYCLES = SAMPLES / LANES;
  localparam int PASS_EXCESS = 2 * (PASS_CYCLES - 1024);
  localparam int INTERVAL = 4608 + PASS_EXCESS;
  localparam int LATENCY_LIMIT = 2250 + PASS_EXCESS;
  localparam int BURST_AFTER_RESET = 4;
  localparam int RELEASE_OFFSETS = 19;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int SCAN_FLUSH = 2000;
  localparam int RESET_MIN_CYCLES = 3;
  localparam real TRST_MIN_NS = 100.0;
  localparam real SPI_AFTER_RESET_NS = 100.0;
  localparam real SCK_HALF_NS = 20.0;
  localparam real SPI_GAP_NS = 40.0;
  localparam real TCK_HALF_NS = 50.0;
  localparam logic [31:0] IDCODE = 32'h2B0D1001;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_PILOT_SEED = 7'h02;
  localparam logic [6:0] REG_PILOT_LEVEL = 7'h03;
  localparam logic [6:0] REG_SOFT_SCALE = 7'h04;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h05;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
  localparam logic [6:0] REG_STATUS = 7'h07;
  localparam logic [6:0] REG_BURST_COUNT = 7'h08;
  localparam logic [6:0] REG_OVERRUN_COUNT = 7'h09;
  localparam logic [6:0] REG_TRUNC_COUNT = 7'h0A;
  localparam logic [6:0] REG_COUNT_CLEAR = 7'h0B;
  localparam logic [6:0] REG_LAST_FREQ = 7'h0C;
  localparam logic [6:0] REG_LAST_LEVEL = 7'h0D;
  localparam int REGISTERS = 14;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_SAMPLE = 4'b0100;
  localparam logic [3:0] IR_CLAMP = 4'b0101;
  localparam logic [3:0] IR_EXTEST = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int EXACT = 0;
  localparam int RECORD = 1;

  // register defaults and writable bits
  function automatic logic [15:0] reset_value(input logic [6:0] address);
    case (address)
      REG_ID: return 16'hB0D1;
      REG_CONTROL: return 16'h0001;
      REG_PILOT_SEED: return 16'hACE1;
      REG_PILOT_LEVEL: return 16'h032A;
      REG_SOFT_SCALE: return 16'h0040;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] write_mask(input logic [6:0] address);
    case (address)
      REG_CONTROL: return 16'h0001;
      REG_PILOT_SEED: return 16'hFFFF;
      REG_PILOT_LEVEL: return 16'h0FFF;
      REG_SOFT_SCALE: return 16'h00FF;
      REG_IRQ_ENABLE: return 16'h0007;
      default: return 16'h0000;
    endcase
  endfunction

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

  // The design keeps its default LANES, because its netlists have no parameter to override.
  // make test-lanes4 sets the bench's count with -P and the design's with a defparam.
  initial
    if (LANES != 2 && LANES != 4)
      fail($sformatf("LANES = %0d, the specification allows 2 or 4", LANES));

  // run settings
  real period_ns = 10.0;
  real function_period_ns = 10.0;
  int seed = 1;
  string test_name = "";
  int watchdog_cycles = 0;

  // vectors
  logic [16:0] in_mem [CASE_BURSTS*SAMPLES];
  logic [16:0] out_mem [CASE_BURSTS*WORDS];
  logic [16:0] cfg_mem [CASE_BURSTS*3];
  logic [16:0] status_mem [CASE_BURSTS*2];
  int default_burst = -1;

  int errors = 0;
  bit checks_on = 1'b0;
  int cycle = -1;
  int in_clk_edges = 0;
  int out_clk_edges = 0;

  // error reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void check_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s: got %h, expected %h", what, got, expected));
  endfunction

  // clock, which stops low and restarts on its own edge grid
  bit in_clk_stopped = 1'b0;
  int edges_missed = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    function_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      if (in_clk_stopped && !in_clk) begin
        #(period_ns / 2.0);
        edges_missed++;
      end else
        in_clk = ~in_clk;
    end
  end

  always @(posedge in_clk) begin
    cycle <= cycle + 1;
    in_clk_edges <= in_clk_edges + 1;
  end

  always @(posedge out_clk)
    out_clk_edges <= out_clk_edges + 1;

  task automatic next_drive();
    @(posedge in_clk);
    #(period_ns * 0.25);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_drive();
  endtask

  task automatic at_cycle(input int target);
    if (cycle > target)
      fail($sformatf("schedule slipped: cycle %0d already past %0d", cycle, target));
    while (cycle < target)
      next_drive();
  endtask

  function automatic realtime edge_time(input int edge_cycle);
    return (edge_cycle + edges_missed + 0.5) * period_ns;
  endfunction

  function automatic int first_edge_after(input realtime moment);
    return int'($floor(moment / period_ns - 0.5)) + 1 - edges_missed;
  endfunction

  // watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    watchdog_cycles = 90 * INTERVAL;
    if (test_name == "reset_min")
      watchdog_cycles = 150 * INTERVAL;
    #1;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // expected output, packed and queued as a vector for Icarus Verilog
  typedef struct packed {
    int burst;
    int last_edge;
    int kind;
    int tag;
    bit timed;
  } expect_t;

  logic [$bits(expect_t)-1:0] expect_queue [$];
  int next_buffer = 0;
  expect_t current;
  bit output_active = 1'b0;
  bit cut_allowed = 1'b0;
  int word_index = 0;
  int word_errors = 0;
  int bursts_out = 0;
  int latency_max = 0;
  int record_mismatches [64];
  bit record_done [64];
  int out_valid_cycles = 0;

  // interrupt expectation
  bit irq_quiet = 1'b1;
  logic [2:0] irq_enable_shadow = '0;
  int irq_enable_cycle = 0;

  task automatic expect_burst(input int burst, input int last_edge, input int kind, input int tag,
                              input bit timed);
    expect_t entry;
    entry.burst = burst;
    entry.last_edge = last_edge;
    entry.kind = kind;
    entry.tag = tag;
    entry.timed = timed;
    expect_queue.push_back(entry);
    next_buffer = 1 - next_buffer;
    if (tag >= 0) begin
      record_done[tag] = 1'b0;
      record_mismatches[tag] = -1;
    end
  endtask

  // every burst still in the chip is lost, and one already leaving may stop early
  task automatic abort_outputs();
    expect_queue.delete();
    next_buffer = 0;
    if (output_active)
      cut_allowed = 1'b1;
  endtask

  int out_valid_fall_cycle = -1;

  task automatic end_output();
    output_active = 1'b0;
    out_valid_fall_cycle = cycle;
    if (word_index != WORDS) begin
      if (!cut_allowed)
        fail($sformatf("burst %0d left after %0d words", current.burst, word_index));
    end else begin
      bursts_out++;
      if (current.tag >= 0) begin
        record_mismatches[current.tag] = word_errors;
        record_done[current.tag] = 1'b1;
      end
    end
    cut_allowed = 1'b0;
  endtask

  int rst_low_cycles = 0;
  int irq_rise_cycle = -1;
  logic irq_before = 1'b0;

  function automatic logic [15:0] status_word(input bit busy, input int buffer, input logic [1:0] state,
                                              input logic [1:0] other_state);
    logic [15:0] word;
    word = {15'b0, busy};
    word[2*buffer + 1 +: 2] = state;
    word[2*(1 - buffer) + 1 +: 2] = other_state;
    return word;
  endfunction

  // output monitor
  initial forever begin
    @(posedge in_clk);
    #(period_ns * 0.1);
    rst_low_cycles = rst_n ? 0 : rst_low_cycles + 1;
    if (irq === 1'b1 && irq_before !== 1'b1)
      irq_rise_cycle = cycle;
    irq_before = irq;
    if (checks_on) begin
      if (out_clk !== 1'b1)
        fail("out_clk low after a rising in_clk edge");
      if (out_clk_edges != in_clk_edges)
        fail($sformatf("out_clk has %0d rising edges, in_clk %0d", out_clk_edges, in_clk_edges));
      if (rst_low_cycles >= 2 && (out_valid !== 1'b0 || irq !== 1'b0))
        fail("out_valid or irq high during rst_n");
      if (irq_quiet && irq_enable_shadow == 0 && cycle > irq_enable_cycle + 8 && irq !== 1'b0)
        fail("irq high with every interrupt disabled");
      if (spi_cs_n && spi_miso !== 1'b0)
        fail("spi_miso high with spi_cs_n high");

      if (out_valid === 1'b1) begin
        out_valid_cycles++;
        if (!output_active) begin
          output_active = 1'b1;
          word_index = 0;
          word_errors = 0;
          if (expect_queue.size() == 0) begin
            fail("out_valid rose with no burst expected");
            current.burst = -1;
            current.kind = RECORD;
            current.tag = -1;
            current.timed = 1'b0;
          end else begin
            current = expect_queue.pop_front();
            if (cycle - current.last_edge < 2 * PASS_CYCLES)
              fail($sformatf("burst %0d latency %0d cycles, shorter than two refinement passes at %0d lanes",
                             current.burst, cycle - current.last_edge, LANES));
            if (current.timed) begin
              if (cycle - current.last_edge > latency_max)
                latency_max = cycle - current.last_edge;
              if (cycle - current.last_edge > LATENCY_LIMIT)
                fail($sformatf("burst %0d latency %0d cycles", current.burst, cycle - current.last_edge));
            end
          end
        end
        if (word_index >= WORDS) begin
          if (word_index == WORDS)
            fail($sformatf("burst %0d longer than %0d words", current.burst, WORDS));
        end else if (current.burst >= 0 && out_soft !== out_mem[current.burst*WORDS + word_index][15:0]) begin
          word_errors++;
          if (current.kind == EXACT && word_errors <= 4)
            fail($sformatf("burst %0d word %0d: out_soft %h, expected %h", current.burst, word_index,
                           out_soft, out_mem[current.burst*WORDS + word_index][15:0]));
        end
        word_index++;
      end else begin
        if (out_valid !== 1'b0)
          fail("out_valid unknown");
        if (output_active)
          end_output();
      end
    end
  end

  initial forever begin
    @(negedge in_clk);
    #(period_ns * 0.1);
    if (checks_on && out_clk !== 1'b0)
      fail("out_clk high after a falling in_clk edge");
  end

  task automatic wait_outputs(input int count, input int deadline);
    while (bursts_out < count && cycle < deadline)
      next_drive();
    if (bursts_out < count)
      fail($sformatf("only %0d of %0d bursts out by cycle %0d", bursts_out, count, deadline));
  endtask

  // until the expected burst has reached the given word
  task automatic wait_word(input int word, input int deadline);
    while (!(output_active && word_index > word) && cycle < deadline)
      next_drive();
    if (!(output_active && word_index > word))
      fail($sformatf("no output word %0d by cycle %0d", word, deadline));
  endtask

  task automatic wait_idle(input int deadline);
    while ((expect_queue.size() != 0 || output_active) && cycle < deadline)
      next_drive();
    if (expect_queue.size() != 0 || output_active)
      fail($sformatf("%0d bursts still expected at cycle %0d", expect_queue.size() + output_active, deadline));
  endtask

  // samples
  int first_edge = 0;
  int last_edge = 0;

  task automatic idle_inputs();
    in_valid = 1'b0;
    {in_i, in_q} = 16'($urandom);
  endtask

  // drive count samples of burst from the next edge on and leave in_valid high
  task automatic drive_samples(input int burst, input int count);
    for (int n = 0; n < count; n++) begin
      {in_i, in_q} = in_mem[burst*SAMPLES + n][15:0];
      in_valid = 1'b1;
      if (n == 0)
        first_edge = cycle + 1;
      next_drive();
    end
    last_edge = cycle;
  endtask

  task automatic send_burst(input int burst, input int kind = EXACT, input int tag = -1,
                            input bit timed = 1'b1);
    drive_samples(burst, SAMPLES);
    idle_inputs();
    expect_burst(burst, last_edge, kind, tag, timed);
  endtask

  task automatic burst_at(input int start, input int burst, input int kind = EXACT, input int tag = -1,
                          input bit timed = 1'b1);
    at_cycle(start - 1);
    send_burst(burst, kind, tag, timed);
  endtask

  // spi host
  realtime spi_ready_at = 0;
  realtime spi_commit_at = 0;
  int spi_frames = 0;
  int spi_edge = 0;
  bit spi_random_phase = 1'b0;
  bit spi_exact = 1'b0;
  bit spi_exact_once = 1'b0;
  bit spi_busy = 1'b0;
  logic [31:0] spi_tail = '0;
  bit spi_tail_set = 1'b0;
  logic [15:0] spi_payload = '0;
  bit spi_payload_set = 1'b0;

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data,
                           input int edges, output logic [15:0] read_data);
    logic [63:0] bits;
    realtime phase;
    wait (!spi_busy);
    spi_busy = 1'b1;
    if ($realtime < spi_ready_at)
      #(spi_ready_at - $realtime);

    // step the SCK phase against in_clk from frame to frame
    spi_frames++;
    if (spi_random_phase)
      phase = $urandom_range(0, 9999) * 0.0001;
    else
      phase = ((spi_frames * 1370) % 10000) * 0.0001;
    if (!spi_exact && !spi_exact_once)
      #(phase * period_ns);
    spi_exact_once = 1'b0;

    if (read)
      bits = {1'b1, address, 8'($urandom), 16'($urandom), 32'($urandom)};
    else
      bits = {1'b0, address, data, 8'($urandom), 32'($urandom)};
    if (spi_tail_set)
      bits[39:8] = spi_tail;
    if (spi_payload_set)
      bits[55:40] = spi_payload;
    read_data = '0;
    spi_edge = 0;
    if (!read && address == REG_IRQ_ENABLE && data[2:0] != 0)
      irq_enable_shadow = data[2:0];
    spi_cs_n = 1'b0;
    for (int e = 1; e <= edges; e++) begin
      spi_mosi = (e <= 64) ? bits[64 - e] : 1'($urandom);
      #(SCK_HALF_NS);
      if (read && e >= 17 && e <= 32)
        read_data[32 - e] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso high before edge %0d of a %s frame", e, read ? "read" : "write"));
      spi_sck = 1'b1;
      spi_edge = e;
      if (e == 24) begin
        spi_commit_at = $realtime;
        if (!read && address == REG_IRQ_ENABLE) begin
          irq_enable_shadow = data[2:0];
          irq_enable_cycle = cycle;
        end
      end
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SCK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (spi_ready_at < $realtime + SPI_GAP_NS)
      spi_ready_at = $realtime + SPI_GAP_NS;
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, 24, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b1, address, 16'h0000, 32, data);
  endtask

  task automatic spi_check(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] data;
    spi_read(address, data);
    check_equal($sformatf("register %02h", address), data, expected);
  endtask

  // commit a write on its 24th rising SCK edge at the given time
  task automatic spi_write_at(input realtime commit, input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    realtime start;
    commit = $floor(commit * 1000.0 + 0.5) / 1000.0;
    start = commit - SCK_HALF_NS - 23 * 2 * SCK_HALF_NS;
    if ($realtime > start - SPI_GAP_NS)
      fail("timed spi write scheduled too late");
    spi_ready_at = start;
    spi_exact = 1'b1;
    spi_frame(1'b0, address, data, 24, unused);
    spi_exact = 1'b0;
    if (spi_commit_at - commit > 0.002 || commit - spi_commit_at > 0.002)
      fail($sformatf("timed spi write committed at %0t, wanted %0t", spi_commit_at, commit));
  endtask

  task automatic write_config(input int burst);
    spi_write(REG_PILOT_SEED, cfg_mem[3*burst][15:0]);
    spi_write(REG_PILOT_LEVEL, cfg_mem[3*burst + 1][15:0]);
    spi_write(REG_SOFT_SCALE, cfg_mem[3*burst + 2][15:0]);
  endtask

  task automatic check_status(input int burst);
    spi_check(REG_LAST_FREQ, status_mem[2*burst][15:0]);
    spi_check(REG_LAST_LEVEL, status_mem[2*burst + 1][15:0]);
  endtask

  task automatic check_defaults(input logic [15:0] status = 16'h0000);
    for (int a = 0; a < REGISTERS; a++)
      spi_check(7'(a), (a == REG_STATUS) ? status : reset_value(7'(a)));
  endtask

  // jtag host
  realtime tap_ready_at = 0;
  bit tap_in_reset = 1'b1;
  bit tap_abort = 1'b0;
  int tap_pause_at = -1;

  // through Exit1, two cycles of Pause and Exit2 back to Shift
  task automatic tap_pause();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tdo_value = 1'b0;
    if (tap_abort)
      return;
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_begin();
    bit unused;
    if ($realtime < tap_ready_at)
      #(tap_ready_at - $realtime);
    tap_abort = 1'b0;
    if (tap_in_reset)
      tap_step(1'b0, 1'b0, unused);
    tap_in_reset = 1'b0;
  endtask

  task automatic tap_reset();
    bit unused;
    if ($realtime < tap_ready_at)
      #(tap_ready_at - $realtime);
    tap_abort = 1'b0;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_in_reset = 1'b1;
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    bit out_bit;
    tap_begin();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int b = 0; b < 4; b++) begin
      tap_step(b == 3 || b == tap_pause_at, code[b], out_bit);
      captured[b] = out_bit;
      if (b == tap_pause_at && b != 3)
        tap_pause();
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    bit unused;
    bit out_bit;
    tap_begin();
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int b = 0; b < length; b++) begin
      tap_step(b == length - 1 || b == tap_pause_at, data[b], out_bit);
      captured[b] = out_bit;
      if (b == tap_pause_at && b != length - 1)
        tap_pause();
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    check_equal("IR capture", captured, 4'b0001);
  endtask

  task automatic tap_check_idcode();
    logic [63:0] captured;
    tap_dr(32, 64'($urandom), captured);
    check_equal("IDCODE", captured[31:0], IDCODE);
  endtask

  task automatic tap_check_bypass(input string what);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {32'($urandom), 32'($urandom)};
    tap_dr(17, pattern, captured);
    check_equal({what, " register"}, captured[16:0], {pattern[15:0], 1'b0});
  endtask

  // tdo moves only on falling tck
  always @(tdo)
    if (checks_on && trst_n && tck !== 1'b0)
      fail("tdo changed while tck was high");

  // boundary-scan register, bit 42 next to tdi and bit 0 next to tdo
  localparam int BOUNDARY_BITS = 43;
  localparam logic [42:0] OUTPUT_CELLS = 43'h0000017FFFF;
  localparam logic [42:0] INPUT_CELLS = ~OUTPUT_CELLS;
  localparam int CELL_RST_N = 42;
  localparam int CELL_IN_VALID = 33;
  localparam int CELL_IN_CLK = 32;
  localparam int CELL_SPI_SCK = 23;
  localparam int CELL_SPI_CS_N = 22;
  localparam int CELL_SPI_MOSI = 21;
  localparam int CELL_SPI_MISO = 20;
  localparam int CELL_TEST_MODE = 19;
  localparam int CELL_IRQ = 18;
  localparam int CELL_OUT_CLK = 9;
  localparam int CELL_OUT_VALID = 8;

  function automatic int cell_in_q(input int k);
    return 41 - k;
  endfunction

  function automatic int cell_in_i(input int k);
    return 31 - k;
  endfunction

  // out_soft[7:0] at bits 17 to 10, out_soft[15:8] at bits 7 to 0
  function automatic int cell_out_soft(input int k);
    return (k < 8) ? 10 + k : k - 8;
  endfunction

  function automatic logic [42:0] input_cells();
    logic [42:0] cells;
    cells = '0;
    cells[CELL_RST_N] = rst_n;
    for (int k = 0; k < 8; k++) begin
      cells[cell_in_q(k)] = in_q[k];
      cells[cell_in_i(k)] = in_i[k];
    end
    cells[CELL_IN_VALID] = in_valid;
    cells[CELL_IN_CLK] = in_clk;
    cells[CELL_SPI_SCK] = spi_sck;
    cells[CELL_SPI_CS_N] = spi_cs_n;
    cells[CELL_SPI_MOSI] = spi_mosi;
    cells[CELL_TEST_MODE] = test_mode;
    return cells;
  endfunction

  function automatic logic [42:0] output_cells();
    logic [42:0] cells;
    cells = '0;
    for (int k = 0; k < 16; k++)
      cells[cell_out_soft(k)] = out_soft[k];
    cells[CELL_SPI_MISO] = spi_miso;
    cells[CELL_IRQ] = irq;
    cells[CELL_OUT_CLK] = out_clk;
    cells[CELL_OUT_VALID] = out_valid;
    return cells;
  endfunction

  function automatic logic [15:0] soft_from_cells(input logic [42:0] cells);
    logic [15:0] word;
    for (int k = 0; k < 16; k++)
      word[k] = cells[cell_out_soft(k)];
    return word;
  endfunction

  // every input pin but in_clk, whose level the capture edge picks
  task automatic drive_input_cells(input logic [42:0] cells);
    for (int k = 0; k < 8; k++) begin
      in_q[k] = cells[cell_in_q(k)];
      in_i[k] = cells[cell_in_i(k)];
    end
    in_valid = cells[CELL_IN_VALID];
    spi_cs_n = cells[CELL_SPI_CS_N];
    spi_sck = cells[CELL_SPI_SCK];
    spi_mosi = cells[CELL_SPI_MOSI];
    test_mode = cells[CELL_TEST_MODE];
    rst_n = cells[CELL_RST_N];
  endtask

  task automatic check_cells(input string what, input logic [42:0] got, input logic [42:0] expected,
                             input logic [42:0] mask);
    for (int b = 0; b < BOUNDARY_BITS; b++)
      if (mask[b] && got[b] !== expected[b])
        fail($sformatf("%s: boundary bit %0d is %b, expected %b", what, b, got[b], expected[b]));
  endtask

  logic [42:0] capture_pins = '0;
  int capture_cycle = 0;
  logic [42:0] update_before = '0;
  logic [42:0] update_after = '0;
  realtime update_fall_at = -1.0;
  bit pins_held = 1'b0;

  // while the update flops drive them, the pins may move only on a falling tck edge in an update state
  always @(out_soft or out_valid or out_clk or spi_miso or irq)
    if (pins_held && $realtime != update_fall_at)
      fail("output pins moved while the boundary-scan register held them");

  // Update-IR or Update-DR, with the pins read just before and just after the falling edge
  task automatic tap_update_step();
    tms = 1'b1;
    tdi = 1'b0;
    #(TCK_HALF_NS);
    tck = 1'b1;
    #(TCK_HALF_NS - 1.0);
    update_before = output_cells();
    #(1.0);
    update_fall_at = $realtime;
    tck = 1'b0;
    #(1.0);
    update_after = output_cells();
  endtask

  task automatic tap_load_update(input logic [3:0] code);
    logic [3:0] captured;
    bit unused;
    bit out_bit;
    tap_begin();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int b = 0; b < 4; b++) begin
      tap_step(b == 3, code[b], out_bit);
      captured[b] = out_bit;
    end
    tap_update_step();
    tap_step(1'b0, 1'b0, unused);
    check_equal("IR capture", captured, 4'b0001);
  endtask

  // The capture edge comes a quarter period into the in_clk phase given, so in_clk and out_clk hold a
  // known level. With on_miso it also waits for spi_miso high, which lasts one SCK period.
  task automatic boundary_dr(input logic [42:0] data, input bit clock_level, input bit on_miso,
                             output logic [42:0] captured);
    bit unused;
    bit out_bit;
    realtime limit;
    tap_begin();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    tms = 1'b0;
    tdi = 1'b0;
    #(TCK_HALF_NS);
    if (on_miso) begin
      limit = $realtime + 3000.0;
      while (spi_miso !== 1'b1 && $realtime < limit)
        #(1.0);
      if (spi_miso !== 1'b1)
        fail("spi_miso never rose for the capture");
    end
    if (clock_level)
      @(posedge in_clk);
    else
      @(negedge in_clk);
    #(period_ns * 0.25);
    capture_pins = input_cells() | output_cells();
    capture_cycle = cycle;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;

    for (int b = 0; b < BOUNDARY_BITS; b++) begin
      tap_step(b == BOUNDARY_BITS - 1, data[b], out_bit);
      captured[b] = out_bit;
    end
    tap_update_step();
    tap_step(1'b0, 1'b0, unused);
  endtask

  // a pattern comes out after exactly the register's 43 bits
  task automatic tap_check_boundary_length();
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {32'($urandom), 32'($urandom)};
    tap_dr(64, pattern, captured);
    check_equal("bits shifted through the boundary-scan register", 32'(captured[63:BOUNDARY_BITS]),
                32'(pattern[63 - BOUNDARY_BITS:0]));
  endtask

  // static outputs at the core's values, and out_clk following in_clk
  task automatic check_core_pins(input string what, input logic [42:0] core, input int cycles);
    logic [42:0] mask;
    mask = OUTPUT_CELLS;
    mask[CELL_OUT_CLK] = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      @(posedge in_clk);
      #(period_ns * 0.25);
      check_cells(what, output_cells(), core, mask);
      if (out_clk !== 1'b1)
        fail($sformatf("%s: out_clk low with in_clk high", what));
      @(negedge in_clk);
      #(period_ns * 0.25);
      if (out_clk !== 1'b0)
        fail($sformatf("%s: out_clk high with in_clk low", what));
    end
  endtask

  // the update flops held out_clk, so its edge count restarts from in_clk's
  task automatic resume_checks();
    next_drive();
    out_clk_edges = in_clk_edges;
    checks_on = 1'b1;
  endtask

  // resets
  int rst_rise_cycle = 0;

  task automatic pulse_rst(input realtime length);
    rst_n = 1'b0;
    abort_outputs();
    irq_enable_shadow = '0;
    irq_enable_cycle = cycle;
    #(length);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    if (spi_ready_at < $realtime + SPI_AFTER_RESET_NS)
      spi_ready_at = $realtime + SPI_AFTER_RESET_NS;
  endtask

  task automatic pulse_trst(input realtime length);
    trst_n = 1'b0;
    tap_abort = 1'b1;
    #(length);
    trst_n = 1'b1;
    tap_in_reset = 1'b1;
    tap_ready_at = $realtime + 2 * TCK_HALF_NS - TCK_HALF_NS;
  endtask

  // first sample of a burst on the first edge allowed after rst_n rose
  function automatic int burst_after_reset();
    return rst_rise_cycle + BURST_AFTER_RESET;
  endfunction

  // vector files
  task automatic load_vectors();
    int handle;
    string names [8];
    names = '{"tests/cases/workload_in.hex", "tests/cases/workload_out.hex",
              "tests/cases/workload_cfg.hex", "tests/cases/workload_status.hex",
              "tests/cases/extreme_in.hex", "tests/cases/extreme_out.hex",
              "tests/cases/extreme_cfg.hex", "tests/cases/extreme_status.hex"};
    foreach (names[f]) begin
      handle = $fopen(names[f], "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %s", names[f]));
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(handle);
    end
    foreach (in_mem[n]) in_mem[n] = 17'h10000;
    foreach (out_mem[n]) out_mem[n] = 17'h10000;
    foreach (cfg_mem[n]) cfg_mem[n] = 17'h10000;
    foreach (status_mem[n]) status_mem[n] = 17'h10000;
    $readmemh(names[0], in_mem);
    $readmemh(names[1], out_mem);
    $readmemh(names[2], cfg_mem);
    $readmemh(names[3], status_mem);
    $readmemh(names[4], in_mem, EXTREME*SAMPLES);
    $readmemh(names[5], out_mem, EXTREME*WORDS);
    $readmemh(names[6], cfg_mem, EXTREME*3);
    $readmemh(names[7], status_mem, EXTREME*2);
    if (in_mem[BURSTS*SAMPLES - 1][16] || out_mem[BURSTS*WORDS - 1][16] || cfg_mem[BURSTS*3 - 1][16]
        || status_mem[BURSTS*2 - 1][16] || in_mem[CASE_BURSTS*SAMPLES - 1][16]
        || out_mem[CASE_BURSTS*WORDS - 1][16] || cfg_mem[CASE_BURSTS*3 - 1][16]
        || status_mem[CASE_BURSTS*2 - 1][16]) begin
      fail("vector files are short");
      $display("BENCH FAIL");
      $finish;
    end
    for (int b = 0; b < BURSTS; b++)
      if (default_burst < 0 && cfg_mem[3*b][15:0] == reset_value(REG_PILOT_SEED)
          && cfg_mem[3*b + 1][15:0] == reset_value(REG_PILOT_LEVEL)
          && cfg_mem[3*b + 2][15:0] == reset_value(REG_SOFT_SCALE))
        default_burst = b;
  endtask

  function automatic int require_default_burst();
    if (default_burst < 0)
      fail("no workload burst uses the register defaults");
    return default_burst < 0 ? 0 : default_burst;
  endfunction

  // a workload burst whose configuration differs from the default burst's in the given word alone
  function automatic int burst_differing(input int word);
    int base;
    int differences;
    base = require_default_burst();
    for (int b = 0; b < BURSTS; b++) begin
      differences = 0;
      for (int w = 0; w < 3; w++)
        if (cfg_mem[3*b + w][15:0] != cfg_mem[3*base + w][15:0])
          differences += (w == word) ? 1 : 2;
      if (differences == 1)
        return b;
    end
    fail($sformatf("no workload burst differs from the default burst in configuration word %0d alone", word));
    return base;
  endfunction

  // power-on, with falling reset edges so that asynchronous resets act while the clocks wait
  task automatic power_on();
    #(1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    // spi_cs_n rises here so that the SPI frame flops, reset by spi_cs_n and by rst_n & ~spi_cs_n,
    // see a reset edge. Held high from time 0, it would leave them in their random start state.
    spi_cs_n = 1'b1;
    idle_inputs();
    wait_cycles(6);

    // a two-state simulator starts the reset synchronizer at 0, so its output has no falling edge
    // until it has been released once: a second pulse resets the flops behind it
    rst_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b0;
    wait_cycles(6);
    pulse_trst(0);

    // the edge counts start once trst_n has cleared the boundary-scan decode, since before that out_clk may
    // follow its update flop, as on a board without the pull-down on trst_n
    out_clk_edges = in_clk_edges;
    checks_on = 1'b1;
    pulse_rst(0);
    rst_low_cycles = 0;
  endtask

  // workload: back-to-back bursts at the stated interval
  task automatic test_workload();
    int start;
    int starts [BURSTS];
    int interval_min;

    write_config(0);
    start = cycle + 300;
    fork
      begin
        for (int b = 0; b < BURSTS; b++) begin
          burst_at(start + b*INTERVAL, b);
          starts[b] = first_edge;
          $display("burst %0d in at cycles %0d to %0d", b, first_edge, last_edge);
        end
      end
      begin
        for (int b = 0; b < BURSTS; b++) begin
          at_cycle(start + b*INTERVAL + 200);
          if (b + 1 < BURSTS)
            write_config(b + 1);
          if (b > 0) begin
            wait_outputs(b, start + (b - 1)*INTERVAL + SAMPLES + LATENCY_LIMIT + WORDS + 100);
            check_status(b - 1);
            spi_check(REG_BURST_COUNT, 16'(b));
          end
        end
        wait_outputs(BURSTS, start + (BURSTS - 1)*INTERVAL + SAMPLES + LATENCY_LIMIT + WORDS + 100);
        check_status(BURSTS - 1);
        spi_check(REG_BURST_COUNT, 16'(BURSTS));
        spi_check(REG_OVERRUN_COUNT, 0);
        spi_check(REG_TRUNC_COUNT, 0);
      end
    join

    interval_min = INTERVAL * 4;
    for (int b = 1; b < BURSTS; b++)
      if (starts[b] - starts[b - 1] < interval_min)
        interval_min = starts[b] - starts[b - 1];
    if (bursts_out != BURSTS)
      fail($sformatf("%0d of %0d bursts out", bursts_out, BURSTS));
    $display("FIGURE burst_interval_cycles %0d", interval_min);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // one burst in four slots
  task automatic test_quarter();
    int start;
    int burst;

    start = cycle + 400;
    for (int k = 0; k < 3; k++) begin
      burst = (2*k + 1) % BURSTS;
      write_config(burst);
      burst_at(start + 4*k*INTERVAL, burst);
      $display("burst %0d in at cycles %0d to %0d", burst, first_edge, last_edge);
      wait_outputs(k + 1, last_edge + LATENCY_LIMIT + WORDS + 50);
      check_status(burst);
      spi_check(REG_BURST_COUNT, 16'(k + 1));
    end
    at_cycle(start + 12*INTERVAL);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // no bursts
  task automatic test_idle();
    int start;

    start = cycle;
    check_defaults();
    at_cycle(start + 3*INTERVAL + 6000);
    check_defaults();
    if (out_valid_cycles != 0)
      fail("out_valid rose while idle");
  endtask

  // the write commits relative to the edge that samples the event, in CLK cycles
  task automatic timed_write(input int event_edge, input int offset, input int step,
                             input logic [6:0] address, input logic [15:0] data);
    realtime commit;
    commit = edge_time(event_edge) + offset * period_ns + (step % 10) * 0.097 * period_ns - 0.5 * period_ns;
    spi_write_at(commit, address, data);
  endtask

  // edges from a commit to its write, and from the drop to TRUNC, both as seen on irq
  int write_delay = 0;
  int trunc_delay = 0;

  task automatic measure_delays();
    int drop_edge;
    realtime commit;
    spi_write(REG_IRQ_STATUS, 16'h0007);
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    wait_cycles(6);
    if (irq !== 1'b0)
      fail("irq high with no status set");
    drop_edge = cycle + 40;
    at_cycle(drop_edge - 33);
    drive_samples(7, 32);
    idle_inputs();
    wait_cycles(20);
    trunc_delay = irq_rise_cycle - drop_edge;
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    wait_cycles(6);
    if (irq !== 1'b0)
      fail("irq high with TRUNC masked");
    for (int k = 0; k < 3; k++) begin
      commit = edge_time(cycle + 150) + k * 0.37 * period_ns;
      spi_write_at(commit, REG_IRQ_ENABLE, 16'h0004);
      wait_cycles(10);
      if (k > 0 && irq_rise_cycle - first_edge_after(commit) != write_delay)
        fail("write crossing delay varies with the SCK phase");
      write_delay = irq_rise_cycle - first_edge_after(commit);
      spi_write(REG_IRQ_ENABLE, 16'h0000);
      wait_cycles(6);
    end
    $display("registers: write applied %0.1f ns after its 24th SCK edge, TRUNC set %0d edges after the drop",
             edge_time(first_edge_after(commit) + write_delay) - commit, trunc_delay);
    if (edge_time(first_edge_after(commit) + write_delay) - commit < 2 * period_ns
        || edge_time(first_edge_after(commit) + write_delay) - commit > 4 * period_ns)
      fail("write not applied between two and four CLK periods after its 24th SCK edge");
    if (trunc_delay < 0 || trunc_delay > 4)
      fail($sformatf("TRUNC set %0d cycles after in_valid fell", trunc_delay));
    spi_write(REG_IRQ_STATUS, 16'h0007);
  endtask

  // a write applied on the given edge, by the delay that measure_delays found
  task automatic write_on_edge(input int apply_edge, input int step, input logic [6:0] address,
                               input logic [15:0] data);
    timed_write(apply_edge, -write_delay, step, address, data);
    if (first_edge_after(spi_commit_at) + write_delay != apply_edge)
      fail($sformatf("write to %02h meant for edge %0d applied on edge %0d", address, apply_edge,
                     first_edge_after(spi_commit_at) + write_delay));
  endtask

  // a truncated burst of a few samples, with the timed write racing the drop
  task automatic truncation_race(input int offset, input int step, input logic [6:0] address,
                                 input logic [15:0] data, output logic [15:0] result,
                                 input logic [6:0] result_address, output bit clear_first);
    int drop_edge;
    drop_edge = cycle + 150;
    fork
      begin
        at_cycle(drop_edge - 33);
        drive_samples(7, 32);
        idle_inputs();
      end
      timed_write(drop_edge, offset, step, address, data);
    join
    clear_first = first_edge_after(spi_commit_at) + write_delay <= drop_edge + trunc_delay;
    wait_cycles(20);
    spi_read(result_address, result);
  endtask

  // results must change once, from first_value to the other, as the write moves later
  task automatic check_order(input string what, input int results [], input int first_value);
    int changes;
    changes = 0;
    if (results[0] != first_value)
      fail($sformatf("%s: earliest write gave %0d", what, results[0]));
    if (results[results.size() - 1] == first_value)
      fail($sformatf("%s: latest write gave %0d", what, results[results.size() - 1]));
    for (int k = 1; k < results.size(); k++)
      if (results[k] != results[k - 1])
        changes++;
    if (changes != 1) begin
      fail($sformatf("%s: outcome changed %0d times over the sweep", what, changes));
      foreach (results[k])
        $display("  %s offset %0d: %0d", what, k, results[k]);
    end
  endtask

  task automatic test_registers();
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] patterns [4];
    int results [];
    int start;
    int burst;
    int done_edge;
    bit clear_first;
    int low_edge;
    int seed_burst;
    int level_burst;
    logic [15:0] counts [3];
    string cases [4];

    // reset values over the whole address space
    $display("registers: reset values");
    for (int a = 0; a < 128; a++)
      spi_check(7'(a), reset_value(7'(a)));

    // read-write registers
    $display("registers: read and write");
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    foreach (patterns[p]) begin
      for (int a = 1; a < REGISTERS; a++)
        if (write_mask(7'(a)) != 0)
          spi_write(7'(a), patterns[p] ^ 16'(a * 16'h1111));
      for (int a = 1; a < REGISTERS; a++)
        if (write_mask(7'(a)) != 0)
          spi_check(7'(a), (patterns[p] ^ 16'(a * 16'h1111)) & write_mask(7'(a)));
    end
    spi_write(REG_IRQ_ENABLE, 0);
    spi_write(REG_CONTROL, 1);
    spi_write(REG_PILOT_SEED, 16'h1357);
    spi_write(REG_PILOT_LEVEL, 16'h0246);
    spi_write(REG_SOFT_SCALE, 16'h0081);

    // read-only, write-only and unmapped addresses ignore writes
    $display("registers: read-only and unmapped");
    for (int a = 0; a < 128; a++)
      if (write_mask(7'(a)) == 0 && a != REG_IRQ_STATUS && a != REG_COUNT_CLEAR)
        spi_write(7'(a), 16'hFFFF);
    for (int a = 0; a < 128; a++) begin
      if (a == REG_CONTROL)
        value = 16'h0001;
      else if (a == REG_PILOT_SEED)
        value = 16'h1357;
      else if (a == REG_PILOT_LEVEL)
        value = 16'h0246;
      else if (a == REG_SOFT_SCALE)
        value = 16'h0081;
      else
        value = reset_value(7'(a));
      spi_check(7'(a), value);
    end

    // frames with extra edges
    spi_frame(1'b0, REG_PILOT_SEED, 16'h2468, 29, data);
    spi_frame(1'b1, REG_PILOT_SEED, 16'h0000, 37, data);
    check_equal("read with extra edges", data, 16'h2468);

    // reads with in_clk stopped, the second while the first still waits for its snapshot
    $display("registers: reads with in_clk stopped");
    spi_write(REG_IRQ_ENABLE, 16'h0007);
    spi_check(REG_IRQ_ENABLE, 16'h0007);
    in_clk_stopped = 1'b1;
    #(period_ns);
    spi_read(REG_ID, data);
    check_equal("ID read with in_clk stopped", data, 16'h0000);
    spi_read(REG_PILOT_SEED, data);
    check_equal("second read with in_clk stopped, PILOT_SEED", data, 16'h0000);
    in_clk_stopped = 1'b0;
    wait_cycles(10);
    spi_read(REG_PILOT_SEED, data);
    check_equal("PILOT_SEED read after in_clk restarted", data, 16'h2468);
    spi_read(REG_ID, data);
    check_equal("ID read after in_clk restarted", data, 16'hB0D1);
    spi_check(REG_IRQ_ENABLE, 16'h0007);
    spi_write(REG_IRQ_ENABLE, 16'h0000);

    // write with in_clk stopped, then a read with ones on MOSI bits 9 to 24 before the clock restarts
    $display("registers: write with in_clk stopped");
    in_clk_stopped = 1'b1;
    #(period_ns);
    spi_write(REG_PILOT_SEED, 16'h1D2E);
    spi_payload = 16'hFFFF;
    spi_payload_set = 1'b1;
    spi_read(REG_ID, data);
    spi_payload_set = 1'b0;
    check_equal("ID read after a write with in_clk stopped", data, 16'h0000);
    in_clk_stopped = 1'b0;
    wait_cycles(4);
    spi_read(REG_PILOT_SEED, data);
    check_equal("PILOT_SEED written with in_clk stopped, read after the restart", data, 16'h1D2E);
    spi_write(REG_PILOT_SEED, 16'h2468);

    // in_clk stops after the 11th SCK edge of a read of 40, whose address bit 6 stays in the command register
    // to the end of the frame, and restarts just after the 8th edge of the next read. That read has in_clk
    // through its whole turnaround, so it must return the register
    $display("registers: read with in_clk restarted after its 8th SCK edge");
    fork
      begin
        spi_read(7'h40, data);
        check_equal("read of address 40 with in_clk stopped after its 11th SCK edge", data, 16'h0000);
        spi_read(REG_PILOT_SEED, data);
        check_equal("PILOT_SEED read with in_clk restarted after its 8th SCK edge", data, 16'h2468);
      end
      begin
        wait (spi_cs_n == 1'b0);
        wait (spi_edge == 11);
        #(5.0);
        in_clk_stopped = 1'b1;
        wait (spi_cs_n == 1'b1);
        wait (spi_cs_n == 1'b0);
        wait (spi_edge == 8);
        #(5.0);
        in_clk_stopped = 1'b0;
      end
    join
    wait_cycles(10);
    spi_check(REG_PILOT_SEED, 16'h2468);

    // counters, status and interrupt around a burst
    $display("registers: burst counter, status and irq");
    burst = require_default_burst();
    write_config(burst);
    spi_write(REG_IRQ_ENABLE, 16'h0001);
    start = cycle + 200;
    fork
      burst_at(start, burst);
      begin
        at_cycle(start + 1000);
        spi_check(REG_STATUS, status_word(1'b0, next_buffer, 2'd1, 2'd0));
        at_cycle(start + SAMPLES + 400);
        spi_check(REG_STATUS, status_word(1'b1, 1 - next_buffer, 2'd3, 2'd0));
        spi_check(REG_IRQ_STATUS, 16'h0000);
        if (irq !== 1'b0)
          fail("irq high before the burst was out");
      end
    join

    // read the counter while the burst increments it
    wait_word(0, last_edge + LATENCY_LIMIT + 10);
    done_edge = cycle + WORDS;
    at_cycle(done_edge - 260);
    results = new [5];
    foreach (results[k]) begin
      spi_read(REG_BURST_COUNT, data);
      results[k] = int'(data);
    end
    check_order("burst count read across its increment", results, 0);
    foreach (results[k])
      if (results[k] > 1)
        fail($sformatf("burst count read %0d", results[k]));
    wait_cycles(4);
    if (irq !== 1'b1 || irq_rise_cycle < out_valid_fall_cycle || irq_rise_cycle > out_valid_fall_cycle + 2)
      fail($sformatf("irq rose at cycle %0d, out_valid fell at %0d", irq_rise_cycle, out_valid_fall_cycle));
    spi_check(REG_IRQ_STATUS, 16'h0001);
    spi_check(REG_STATUS, 16'h0000);

    // write one to clear, and the enable
    spi_write(REG_IRQ_STATUS, 16'h0006);
    spi_check(REG_IRQ_STATUS, 16'h0001);
    if (irq !== 1'b1)
      fail("irq fell after clearing other status bits");
    spi_write(REG_IRQ_ENABLE, 16'h0006);
    wait_cycles(6);
    if (irq !== 1'b0)
      fail("irq high with DONE masked");
    spi_write(REG_IRQ_ENABLE, 16'h0001);
    wait_cycles(6);
    if (irq !== 1'b1)
      fail("irq low with DONE unmasked");
    spi_write(REG_IRQ_STATUS, 16'h0001);
    wait_cycles(6);
    if (irq !== 1'b0)
      fail("irq high after DONE was cleared");
    spi_check(REG_IRQ_STATUS, 16'h0000);

    // truncation counter and status
    $display("registers: truncation counter and clears");
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    for (int k = 1; k <= 3; k++) begin
      next_drive();
      drive_samples(7, 100 * k);
      idle_inputs();
      wait_cycles(10);
      if (irq !== 1'b1)
        fail("irq low after a truncated burst with TRUNC enabled");
      spi_check(REG_TRUNC_COUNT, 16'(k));
      spi_check(REG_IRQ_STATUS, 16'h0004);
      spi_write(REG_IRQ_STATUS, 16'h0004);
      wait_cycles(6);
      if (irq !== 1'b0)
        fail("irq high after TRUNC was cleared");
    end
    spi_write(REG_COUNT_CLEAR, 16'h0000);
    spi_check(REG_TRUNC_COUNT, 16'h0003);
    spi_check(REG_BURST_COUNT, 16'h0001);
    spi_write(REG_COUNT_CLEAR, 16'h0004);
    spi_check(REG_TRUNC_COUNT, 16'h0000);
    spi_check(REG_BURST_COUNT, 16'h0001);
    spi_write(REG_COUNT_CLEAR, 16'h0002);
    spi_check(REG_BURST_COUNT, 16'h0001);
    spi_write(REG_COUNT_CLEAR, 16'h0001);
    spi_check(REG_BURST_COUNT, 16'h0000);
    spi_check(REG_COUNT_CLEAR, 16'h0000);
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    spi_write(REG_IRQ_STATUS, 16'h0007);
    spi_check(REG_IRQ_STATUS, 16'h0000);

    // ENABLE low abandons the burst being written, with no count
    $display("registers: writer disabled mid-burst");
    fork
      begin
        next_drive();
        drive_samples(burst, 1500);
        idle_inputs();
      end
      begin
        wait_cycles(700);
        spi_write(REG_CONTROL, 16'h0000);
      end
    join
    spi_check(REG_STATUS, 16'h0000);
    spi_write(REG_CONTROL, 16'h0001);
    spi_check(REG_TRUNC_COUNT, 16'h0000);
    spi_check(REG_OVERRUN_COUNT, 16'h0000);

    // clear racing an increment or a set: a clear in the same cycle or earlier leaves 1
    $display("registers: clear against increment");
    measure_delays();
    spi_write(REG_COUNT_CLEAR, 16'h0004);
    results = new [14];
    for (int k = 0; k < 14; k++) begin
      truncation_race(k - 5, k, REG_COUNT_CLEAR, 16'h0004, data, REG_TRUNC_COUNT, clear_first);
      results[k] = int'(data);
      check_equal($sformatf("TRUNC_COUNT, clear %0d edges from the drop", k - 5), data, clear_first);
    end
    check_order("TRUNC_COUNT clear against increment", results, 1);
    for (int k = 0; k < 14; k++) begin
      truncation_race(k - 5, k + 3, REG_IRQ_STATUS, 16'h0004, data, REG_IRQ_STATUS, clear_first);
      results[k] = int'(data[2]);
      check_equal($sformatf("IRQ_STATUS, clear %0d edges from the drop", k - 5), data, {13'b0, clear_first, 2'b00});
    end
    check_order("IRQ_STATUS.TRUNC clear against set", results, 1);
    spi_write(REG_IRQ_STATUS, 16'h0007);
    spi_write(REG_COUNT_CLEAR, 16'h0007);

    // a register write against a burst's first sample: the write before it applies,
    // the write in the same cycle or later does not
    $display("registers: write against the first sample");
    results = new [9];
    write_config(burst);
    start = cycle + 300;
    for (int k = 0; k < 9; k++) begin
      int offset;
      offset = (k == 8) ? 14 : k - 1;
      spi_write(REG_PILOT_SEED, cfg_mem[3*burst][15:0]);
      fork
        burst_at(start + k*INTERVAL, burst, RECORD, k);
        timed_write(start + k*INTERVAL, -offset, k, REG_PILOT_SEED, ~cfg_mem[3*burst][15:0]);
      join
    end
    wait_idle(start + 9*INTERVAL + LATENCY_LIMIT + WORDS);
    for (int k = 0; k < 9; k++) begin
      if (!record_done[k])
        fail($sformatf("write race burst %0d not out", k));
      results[k] = (record_mismatches[k] == 0) ? 1 : 0;
    end
    check_order("write against first sample (1 = old value applied)", results, 1);

    // the writer takes the edge that applies ENABLE = 1 with ENABLE still 0, so that edge's low in_valid does
    // not arm it and the burst after it is missed whole
    $display("registers: enable applied on the single low edge between two bursts");
    for (int c = 0; c < 3; c++) begin
      spi_read(REG_BURST_COUNT + 7'(c), data);
      counts[c] = data;
    end
    low_edge = cycle + 1000;
    fork
      begin
        at_cycle(low_edge - 601);
        drive_samples(burst, 600);
        idle_inputs();
        next_drive();
        drive_samples(burst, SAMPLES);
        idle_inputs();
      end
      begin
        at_cycle(low_edge - 400);
        spi_write(REG_CONTROL, 16'h0000);
        write_on_edge(low_edge, 0, REG_CONTROL, 16'h0001);
        at_cycle(low_edge + 1000);
        spi_read(REG_STATUS, data);
        check_equal("STATUS in a burst after ENABLE set on the single low edge before it", data, 16'h0000);
      end
    join
    at_cycle(low_edge + SAMPLES + LATENCY_LIMIT + WORDS + 100);
    spi_read(REG_BURST_COUNT, data);
    check_equal("BURST_COUNT after a burst that followed ENABLE set on its single low edge", data, counts[0]);
    counts[0] = data;
    spi_read(REG_TRUNC_COUNT, data);
    check_equal("TRUNC_COUNT after a burst that followed ENABLE set on its single low edge", data, counts[2]);

    // writes applied on the edge of a first sample take effect from the next burst, and ENABLE cleared on
    // the edge of a 4,096th sample leaves that burst complete
    $display("registers: writes on the edges of the first and last samples");
    seed_burst = burst_differing(0);
    level_burst = burst_differing(1);
    cases = '{"PILOT_SEED applied on the edge of the first sample",
              "PILOT_LEVEL applied on the edge of the first sample",
              "SOFT_SCALE applied on the edge of the first sample",
              "PILOT_SEED applied on the edge before the first sample"};
    write_config(burst);
    start = cycle + 300;
    fork
      begin
        burst_at(start, burst, RECORD, 16);
        burst_at(start + INTERVAL, seed_burst, RECORD, 17);
        burst_at(start + 2*INTERVAL, level_burst, RECORD, 18);
        burst_at(start + 3*INTERVAL, seed_burst, RECORD, 19);
      end
      begin
        write_on_edge(start, 0, REG_PILOT_SEED, cfg_mem[3*seed_burst][15:0]);
        write_on_edge(start + INTERVAL, 1, REG_PILOT_LEVEL, cfg_mem[3*level_burst + 1][15:0]);
        spi_write(REG_PILOT_SEED, cfg_mem[3*burst][15:0]);
        write_on_edge(start + 2*INTERVAL, 2, REG_SOFT_SCALE, cfg_mem[3*burst + 2][15:0] ^ 16'h0070);
        write_config(burst);
        write_on_edge(start + 3*INTERVAL - 1, 3, REG_PILOT_SEED, cfg_mem[3*seed_burst][15:0]);
        write_on_edge(start + 3*INTERVAL + SAMPLES - 1, 4, REG_CONTROL, 16'h0000);
        spi_write(REG_CONTROL, 16'h0001);
      end
    join
    wait_idle(start + 3*INTERVAL + SAMPLES + LATENCY_LIMIT + WORDS + 100);
    foreach (cases[k])
      if (!record_done[16 + k] && k == 3)
        fail("burst with ENABLE cleared on the edge of its 4,096th sample not out");
      else if (!record_done[16 + k])
        fail($sformatf("%s: burst not out", cases[k]));
      else if (record_mismatches[16 + k] != 0)
        fail($sformatf("%s: %0d words differ", cases[k], record_mismatches[16 + k]));
    spi_read(REG_BURST_COUNT, data);
    check_equal("BURST_COUNT with ENABLE cleared on the edge of a 4,096th sample", data, counts[0] + 4);
    spi_check(REG_OVERRUN_COUNT, counts[1]);
    spi_check(REG_TRUNC_COUNT, counts[2]);
  endtask

  // overrun and truncation
  task automatic test_drops();
    int start;
    bit fourth_timed;
    int buffer;
    int last_word;
    int offset;
    int accept_offset;
    int results [];
    logic [15:0] data;

    spi_write(REG_IRQ_ENABLE, 16'h0006);

    // truncated burst, then a full one into the same buffer
    $display("drops: truncated burst");
    write_config(1);
    next_drive();
    drive_samples(1, 1000);
    idle_inputs();
    wait_cycles(10);
    if (irq !== 1'b1)
      fail("irq low after a truncated burst");
    spi_check(REG_TRUNC_COUNT, 16'h0001);
    spi_check(REG_IRQ_STATUS, 16'h0004);
    spi_write(REG_IRQ_STATUS, 16'h0004);
    wait_cycles(6);
    if (irq !== 1'b0)
      fail("irq high after TRUNC was cleared");
    burst_at(cycle + 20, 1);
    wait_outputs(1, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(1);

    // four bursts with no gap, the third finds both buffers held. The fourth waits for the engine
    // to finish the first two, which with two lanes takes longer than its own input
    $display("drops: overrun");
    write_config(2);
    start = cycle + 100;
    fourth_timed = 4*SAMPLES >= SAMPLES + 2*(LATENCY_LIMIT + WORDS);
    buffer = next_buffer;
    fork
      begin
        at_cycle(start - 1);
        drive_samples(2, SAMPLES);
        expect_burst(2, last_edge, EXACT, -1, 1'b1);
        drive_samples(3, SAMPLES);
        expect_burst(3, last_edge, EXACT, -1, 1'b0);
        drive_samples(4, SAMPLES);
        if (irq_rise_cycle < first_edge || irq_rise_cycle > first_edge + 4)
          fail($sformatf("overrun reported at cycle %0d, dropped burst began at %0d", irq_rise_cycle, first_edge));
        drive_samples(5, SAMPLES);
        expect_burst(5, last_edge, EXACT, -1, fourth_timed);
        idle_inputs();
      end
      begin
        at_cycle(start + 200);
        write_config(3);
        at_cycle(start + SAMPLES + 500);
        spi_check(REG_STATUS, status_word(1'b1, buffer, 2'd3, 2'd1));
        at_cycle(start + 2*SAMPLES - 20);
        spi_check(REG_STATUS, status_word(1'b1, buffer, 2'd3, 2'd2));
        at_cycle(start + 2*SAMPLES + 200);
        write_config(5);
        spi_check(REG_OVERRUN_COUNT, 16'h0001);
        if (irq !== 1'b1)
          fail("irq low after an overrun");
        at_cycle(start + 3*SAMPLES - 1000);
        spi_check(REG_IRQ_STATUS, 16'h0003);
      end
    join
    wait_idle(cycle + 2*INTERVAL);
    spi_check(REG_BURST_COUNT, 16'h0004);
    spi_check(REG_OVERRUN_COUNT, 16'h0001);
    spi_check(REG_TRUNC_COUNT, 16'h0001);

    // an overrun burst that also ends early counts only as an overrun
    $display("drops: truncated overrun");
    write_config(6);
    start = cycle + 100;
    fork
      begin
        at_cycle(start - 1);
        drive_samples(6, SAMPLES);
        expect_burst(6, last_edge, EXACT, -1, 1'b1);
        drive_samples(7, SAMPLES);
        expect_burst(7, last_edge, EXACT, -1, 1'b0);
        drive_samples(0, 1500);
        idle_inputs();
      end
      begin
        at_cycle(start + 200);
        write_config(7);
      end
    join
    wait_cycles(20);
    spi_check(REG_OVERRUN_COUNT, 16'h0002);
    spi_check(REG_TRUNC_COUNT, 16'h0001);
    wait_idle(cycle + 2*INTERVAL);

    // bursts after the drops
    $display("drops: recovery");
    write_config(4);
    burst_at(cycle + 20, 4);
    wait_outputs(7, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(4);
    spi_check(REG_BURST_COUNT, 16'h0007);
    spi_check(REG_IRQ_STATUS, 16'h0003);
    spi_write(REG_IRQ_STATUS, 16'h0007);
    spi_check(REG_IRQ_STATUS, 16'h0000);
    wait_cycles(6);
    if (irq !== 1'b0)
      fail("irq high after every status bit was cleared");

    // with the other buffer full, a short burst is an overrun until the last read of the pass and
    // accepted after it, and the pass stays intact
    $display("drops: burst against the end of an output pass");
    results = new [RELEASE_OFFSETS];
    for (int k = 0; k < RELEASE_OFFSETS; k++) begin
      write_config(3);
      start = cycle + 20;
      fork
        begin
          at_cycle(start - 1);
          drive_samples(3, SAMPLES);
          expect_burst(3, last_edge, EXACT, -1, 1'b1);
          drive_samples(4, SAMPLES);
          expect_burst(4, last_edge, EXACT, -1, 1'b0);
          idle_inputs();
        end
        begin
          at_cycle(start + 200);
          write_config(4);
        end
      join
      wait_word(0, cycle + LATENCY_LIMIT);
      last_word = cycle - word_index + WORDS;
      // 17 cycles before the last word is ahead of any last read within the 16-cycle read-to-pad budget
      offset = k - RELEASE_OFFSETS + 2;
      at_cycle(last_word + offset - 1);
      drive_samples(0, 64);
      idle_inputs();
      wait_cycles(10);
      spi_read(REG_IRQ_STATUS, data);
      if (data[2:1] != 2'b01 && data[2:1] != 2'b10)
        fail($sformatf("burst %0d cycles from the last word: IRQ_STATUS %h", offset, data));
      results[k] = int'(data[2]);
      spi_write(REG_IRQ_STATUS, 16'h0007);
      wait_idle(cycle + 2*INTERVAL);
    end
    check_order("burst against the end of a pass (1 = accepted)", results, 0);

    // a full burst from the first cycle its buffer is free, as the engine takes the other buffer and reads
    // the single store of segment correlations that the new burst starts to overwrite
    $display("drops: full burst on the release of its buffer");
    accept_offset = 2;
    for (int k = RELEASE_OFFSETS - 1; k >= 0; k--)
      if (results[k] == 1)
        accept_offset = k - RELEASE_OFFSETS + 2;
    spi_write(REG_IRQ_STATUS, 16'h0007);
    write_config(3);
    start = cycle + 20;
    fork
      begin
        at_cycle(start - 1);
        drive_samples(3, SAMPLES);
        expect_burst(3, last_edge, EXACT, -1, 1'b1);
        drive_samples(4, SAMPLES);
        expect_burst(4, last_edge, EXACT, -1, 1'b0);
        idle_inputs();
      end
      begin
        at_cycle(start + 200);
        write_config(4);
        at_cycle(start + SAMPLES + 200);
        write_config(5);
      end
    join
    wait_word(0, cycle + LATENCY_LIMIT);
    last_word = cycle - word_index + WORDS;
    at_cycle(last_word + accept_offset - 1);
    $display("drops: full burst starting %0d cycles from the last word", accept_offset);
    drive_samples(5, SAMPLES);
    expect_burst(5, last_edge, EXACT, -1, 1'b0);
    idle_inputs();
    wait_idle(cycle + 2*INTERVAL);
    check_status(5);
    spi_check(REG_IRQ_STATUS, 16'h0001);
  endtask

  // rst_n pulse after a given rising SCK edge of the next frame
  task automatic reset_in_frame(input bit read, input int after_edge, output logic [15:0] data,
                                input logic [6:0] address = REG_PILOT_SEED, input logic [15:0] value = 16'h3C3C,
                                input int edges = 0);
    fork
      spi_frame(read, address, value, (edges > 0) ? edges : read ? 32 : 24, data);
      begin
        wait (spi_cs_n == 1'b0);
        wait (spi_edge == after_edge);
        #(5.0);
        pulse_rst(RESET_MIN_CYCLES * period_ns);
      end
    join
  endtask

  task automatic test_resets();
    logic [15:0] data;
    int burst;
    logic [63:0] captured;

    burst = require_default_burst();

    // first frames after rst_n, each at the earliest time allowed
    $display("resets: first frames after rst_n");
    spi_exact_once = 1'b1;
    spi_write(REG_PILOT_SEED, 16'h5AA5);
    spi_exact_once = 1'b1;
    spi_check(REG_PILOT_SEED, 16'h5AA5);
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    spi_exact_once = 1'b1;
    spi_check(REG_PILOT_SEED, 16'hACE1);

    // rst_n in a burst's input, the rest of the burst is ignored
    $display("resets: rst_n mid-burst");
    write_config(1);
    fork
      begin
        next_drive();
        drive_samples(1, SAMPLES);
        idle_inputs();
      end
      begin
        wait_cycles(2000);
        pulse_rst(5 * period_ns);
      end
    join
    check_defaults();

    // rst_n in a refinement pass, a burst on the first edge allowed after it
    $display("resets: rst_n mid-pass");
    write_config(2);
    burst_at(cycle + 20, 2);
    at_cycle(last_edge + 700);
    pulse_rst(4 * period_ns);
    fork
      burst_at(burst_after_reset(), burst);
      begin
        spi_exact_once = 1'b1;
        spi_write(REG_IRQ_ENABLE, 16'h0001);
        spi_check(REG_BURST_COUNT, 16'h0000);
        spi_check(REG_CONTROL, 16'h0001);
      end
    join
    wait_outputs(1, last_edge + LATENCY_LIMIT + WORDS + 50);
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq low after the burst following rst_n");
    spi_check(REG_BURST_COUNT, 16'h0001);
    check_status(burst);

    // rst_n in the output pass cuts it
    $display("resets: rst_n mid-output");
    write_config(3);
    burst_at(cycle + 20, 3);
    wait_word(1000, last_edge + LATENCY_LIMIT + 1100);
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    burst_at(burst_after_reset(), burst);
    wait_outputs(2, last_edge + LATENCY_LIMIT + WORDS + 50);
    spi_check(REG_BURST_COUNT, 16'h0001);
    check_status(burst);

    // trst_n in mid-traffic leaves the data path alone
    $display("resets: trst_n mid-traffic");
    tap_load(IR_BYPASS);
    write_config(4);
    fork
      burst_at(cycle + 20, 4);
      begin
        wait_cycles(1500);
        fork
          tap_dr(40, {32'($urandom), 32'($urandom)}, captured);
          begin
            #(13 * 2 * TCK_HALF_NS);
            pulse_trst(TRST_MIN_NS);
          end
        join
        tap_check_idcode();
        tap_load(IR_BYPASS);
        wait_cycles(200);
        pulse_trst(TRST_MIN_NS);
        tap_check_idcode();
      end
    join
    wait_outputs(3, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(4);
    spi_check(REG_PILOT_SEED, cfg_mem[12][15:0]);

    // spi_cs_n raised in mid-frame
    $display("resets: spi_cs_n mid-frame");
    spi_write(REG_PILOT_LEVEL, 16'h0123);
    spi_frame(1'b0, REG_PILOT_LEVEL, 16'h0456, 12, data);
    spi_frame(1'b0, REG_PILOT_LEVEL, 16'h0789, 23, data);
    spi_frame(1'b1, REG_PILOT_LEVEL, 16'h0000, 20, data);
    spi_exact_once = 1'b1;
    spi_check(REG_PILOT_LEVEL, 16'h0123);
    spi_write(REG_PILOT_LEVEL, 16'h0321);
    spi_frame(1'b1, REG_PILOT_LEVEL, 16'h0000, 9, data);
    spi_exact_once = 1'b1;
    spi_check(REG_PILOT_LEVEL, 16'h0321);

    // rst_n in mid-frame discards the frame whole
    $display("resets: rst_n mid-frame");
    for (int k = 0; k < 4; k++) begin
      reset_in_frame(1'b0, (k == 0) ? 2 : (k == 1) ? 10 : (k == 2) ? 23 : 24, data);
      spi_exact_once = 1'b1;
      spi_check(REG_PILOT_SEED, 16'hACE1);
      spi_write(REG_PILOT_SEED, 16'h0F0F);
      spi_check(REG_PILOT_SEED, 16'h0F0F);
    end
    reset_in_frame(1'b1, 4, data);
    check_equal("read frame cut by rst_n", data, 16'h0000);
    spi_check(REG_PILOT_SEED, 16'hACE1);

    // the edges after rst_n would form a whole write to PILOT_SEED if the frame were kept
    spi_tail = 32'hAB00_0000;
    spi_tail_set = 1'b1;
    reset_in_frame(1'b0, 8, data, REG_PILOT_LEVEL, {1'b0, REG_PILOT_SEED, 8'h12}, 48);
    spi_tail_set = 1'b0;
    spi_check(REG_PILOT_SEED, 16'hACE1);
    spi_check(REG_PILOT_LEVEL, 16'h032A);

    // rst_n released in a burst with in_valid high into a second burst
    $display("resets: release with in_valid high");
    fork
      begin
        next_drive();
        drive_samples(5, SAMPLES);
        drive_samples(6, SAMPLES);
        idle_inputs();
      end
      begin
        #(1.0);
        pulse_rst(1000 * period_ns);
      end
    join
    write_config(0);
    burst_at(cycle + 20, 0);
    wait_outputs(4, last_edge + LATENCY_LIMIT + WORDS + 50);
    spi_check(REG_BURST_COUNT, 16'h0001);
    spi_check(REG_TRUNC_COUNT, 16'h0000);
    spi_check(REG_OVERRUN_COUNT, 16'h0000);
  endtask

  // any instruction but CLAMP and EXTEST, which take the outputs off the core
  function automatic logic [3:0] random_core_code();
    logic [3:0] code;
    code = 4'($urandom_range(0, 13));
    return (code >= IR_CLAMP) ? code + 4'd2 : code;
  endfunction

  // random register, burst and TAP traffic until the given cycle
  task automatic random_traffic(input int stop_cycle, input bit keep_tap);
    logic [15:0] data;
    logic [63:0] captured;
    fork
      begin
        while (cycle + 150 < stop_cycle) begin
          if ($urandom_range(0, 1))
            spi_write(7'($urandom_range(0, 15)), 16'($urandom));
          else
            spi_read(7'($urandom_range(0, 15)), data);
        end
      end
      begin
        while (cycle + 100 < stop_cycle) begin
          next_drive();
          drive_samples($urandom_range(0, BURSTS - 1), $urandom_range(16, 1500));
          idle_inputs();
          wait_cycles($urandom_range(2, 50));
        end
      end
      begin
        while (!keep_tap && $realtime + 4000.0 < edge_time(stop_cycle)) begin
          tap_load(random_core_code());
          tap_dr($urandom_range(1, 40), {32'($urandom), 32'($urandom)}, captured);
        end
      end
    join
  endtask

  // a minimum rst_n pulse, then what a power-on reset leaves: defaults and a burst on the first edge allowed
  task automatic reset_and_check(input int burst);
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    fork
      burst_at(burst_after_reset(), burst);
      check_defaults(status_word(1'b0, 0, 2'd1, 2'd0));
    join
    wait_outputs(bursts_out + 1, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(burst);
  endtask

  task automatic test_reset_min();
    int burst;
    logic [63:0] captured;
    logic [3:0] code;
    realtime commit;

    burst = require_default_burst();
    spi_random_phase = 1'b1;

    // rst_n alone, the TAP keeps its instruction
    $display("reset_min: rst_n alone");
    random_traffic(cycle + 3000 + $urandom_range(0, 2000), 1'b0);
    code = $urandom_range(0, 1) ? IR_IDCODE : IR_BYPASS;
    tap_load(code);
    fork
      begin
        next_drive();
        drive_samples(3, $urandom_range(100, SAMPLES - 1));
        idle_inputs();
      end
      begin
        spi_write(REG_PILOT_LEVEL, 16'($urandom));
        #($urandom_range(0, 9999) * 0.001 * period_ns);
        pulse_rst(RESET_MIN_CYCLES * period_ns);
        check_defaults();
      end
    join
    wait_cycles($urandom_range(1, 20));
    reset_and_check(burst);
    if (code == IR_IDCODE)
      tap_check_idcode();
    else
      tap_check_bypass("BYPASS kept through rst_n");

    // trst_n alone, in the middle of a scan, with a burst in the lanes
    $display("reset_min: trst_n alone");
    random_traffic(cycle + 2000 + $urandom_range(0, 2000), 1'b0);
    spi_write(REG_CONTROL, 16'h0001);
    write_config(2);
    burst_at(cycle + 20, 2);

    // anywhere in the two refinement passes
    wait_cycles($urandom_range(100, 2*PASS_CYCLES - 48));
    fork
      tap_dr(60, {32'($urandom), 32'($urandom)}, captured);
      begin
        #($urandom_range(1000, 5000) * 1.0);
        pulse_trst(TRST_MIN_NS);
      end
    join
    tap_check_idcode();
    wait_outputs(bursts_out + 1, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(2);
    spi_check(REG_PILOT_SEED, cfg_mem[6][15:0]);

    // both together
    $display("reset_min: rst_n and trst_n together");
    random_traffic(cycle + 2000 + $urandom_range(0, 2000), 1'b1);
    tap_load(IR_BYPASS);
    fork
      begin
        pulse_trst(TRST_MIN_NS);
        tap_check_idcode();
      end
      begin
        #($urandom_range(0, 70) * 1.0);
        reset_and_check(burst);
      end
    join

    // rst_n pulse in each CLK cycle of a write's crossing
    $display("reset_min: rst_n across a write crossing");
    for (int k = -2; k <= 5; k++) begin
      commit = edge_time(cycle + 150) + $urandom_range(0, 9999) * 0.0001 * period_ns;
      fork
        spi_write_at(commit, REG_PILOT_SEED, 16'h1234 + 16'(k));
        begin
          #(commit + k * period_ns - $realtime);
          reset_and_check(burst);
        end
      join
    end
  endtask

  // mode and instruction changes in a pass and in the March
  task automatic test_modes();
    logic [63:0] captured;

    $display("modes: instruction changes without test_mode");
    write_config(1);
    burst_at(cycle + 20, 1);
    at_cycle(last_edge + 200);
    tap_load(IR_MBIST);
    tap_dr(10, 64'h1, captured);
    tap_dr(10, 64'h1, captured);
    check_equal("MBIST register without test_mode", captured[9:0], 10'h001);
    tap_dr(10, 64'h0, captured);
    tap_load(IR_SCAN);
    tap_load(IR_IDCODE);
    test_mode = 1'b1;
    tap_check_idcode();
    tap_load(IR_BYPASS);
    tap_load(IR_IDCODE);
    wait_word(500, last_edge + LATENCY_LIMIT + 600);
    test_mode = 1'b0;
    wait_outputs(1, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(1);

    $display("modes: MBIST selected in a pass, deselected in the March");
    write_config(2);
    burst_at(cycle + 20, 2);
    at_cycle(last_edge + 600);
    test_mode = 1'b1;
    abort_outputs();
    tap_load(IR_MBIST);
    tap_dr(10, 64'h1, captured);
    wait_cycles(3000);
    tap_dr(10, 64'h1, captured);
    check_equal("MBIST running", captured[1:0], 2'b01);
    tap_load(IR_IDCODE);
    wait_cycles(200);

    tap_load(IR_MBIST);
    tap_dr(10, 64'h1, captured);
    wait_cycles(3000);
    tap_dr(10, 64'h1, captured);
    check_equal("MBIST running", captured[1:0], 2'b01);
    test_mode = 1'b0;
    wait_cycles(200);

    test_mode = 1'b1;
    tap_dr(10, 64'h1, captured);
    wait_cycles(3000);
    pulse_trst(TRST_MIN_NS);
    test_mode = 1'b0;
    tap_check_idcode();

    $display("modes: functional traffic after the March");
    write_config(3);
    burst_at(cycle + 20, 3);
    wait_outputs(2, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(3);
    write_config(4);
    burst_at(cycle + 20, 4);
    wait_outputs(3, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(4);

    // zeros shifted in come out as zeros, in RTL and in the stitched netlist
    $display("modes: zeros shifted through the scan chains");
    test_mode = 1'b1;
    tap_load(IR_SCAN);

    // scanned values pass through out_valid and irq, so the monitor waits for rst_n
    checks_on = 1'b0;
    period_ns = SCAN_PERIOD_NS;
    wait_cycles(2);
    {in_i, in_q} = '0;
    in_valid = 1'b1;

    // shorter than a burst, because the RTL writer still takes in_valid
    for (int n = 0; n < SCAN_FLUSH; n++) begin
      next_drive();
      if (n >= SCAN_FLUSH - 64 && out_soft !== 16'h0000) begin
        fail($sformatf("out_soft %h after %0d scan shifts of zeros", out_soft, n + 1));
        break;
      end
    end
    idle_inputs();
    test_mode = 1'b0;
    tap_load(IR_IDCODE);
    period_ns = function_period_ns;
    wait_cycles(4);
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    checks_on = 1'b1;
    fork
      burst_at(burst_after_reset(), require_default_burst());
      check_defaults(status_word(1'b0, 0, 2'd1, 2'd0));
    join
    wait_outputs(4, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(require_default_burst());
  endtask

  task automatic test_mbist();
    logic [63:0] captured;
    int start;
    logic [15:0] data;
    logic [15:0] kept [REGISTERS];
    int burst;
    int reported;
    int fall_edge;
    logic [15:0] count;
    bit counted;
    string outcome;

    $display("mbist: TAP registers");
    tap_check_idcode();
    tap_load(IR_BYPASS);
    tap_check_bypass("BYPASS");
    for (int code = 0; code < 16; code++)
      if (code == IR_SAMPLE) begin
        tap_load(4'(code));
        tap_check_boundary_length();
      end else if (code != IR_IDCODE && code != IR_MBIST && code != IR_CLAMP && code != IR_EXTEST) begin
        tap_load(4'(code));
        tap_check_bypass($sformatf("instruction %b", 4'(code)));
      end
    tap_load(IR_IDCODE);
    tap_check_idcode();
    tap_pause_at = 1;
    tap_load(IR_BYPASS);
    tap_check_bypass("BYPASS after a paused IR scan");
    tap_load(IR_IDCODE);
    tap_pause_at = 13;
    tap_check_idcode();
    tap_pause_at = -1;
    tap_load(IR_BYPASS);
    tap_reset();
    tap_check_idcode();
    if (tdo !== 1'b1)
      fail("tdo driven outside the shift states");

    $display("mbist: no March without test_mode");
    tap_load(IR_MBIST);
    tap_dr(10, 64'h1, captured);
    check_equal("MBIST register after reset", captured[9:0], 10'h000);
    wait_cycles(12000);
    tap_dr(10, 64'h0, captured);
    check_equal("MBIST register without test_mode", captured[9:0], 10'h001);

    $display("mbist: March over every SRAM");
    test_mode = 1'b1;
    tap_load(IR_MBIST);
    tap_dr(10, 64'h1, captured);
    start = cycle;
    captured = '0;
    while (!captured[1] && cycle < start + 40000) begin
      wait_cycles(1000);
      tap_dr(10, 64'h1, captured);
      if (captured[1] && cycle - start < 10240)
        fail($sformatf("March done within %0d cycles", cycle - start));
    end
    $display("mbist: done seen %0d cycles after run", cycle - start);
    check_equal("MBIST result", captured[9:0], 10'h003);

    // done survives trst_n and falls with rst_n, run only with trst_n
    test_mode = 1'b0;
    pulse_trst(TRST_MIN_NS);
    tap_load(IR_MBIST);
    tap_dr(10, 64'h1, captured);
    check_equal("MBIST register after trst_n", captured[9:0], 10'h002);
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    wait_cycles(4);
    tap_dr(10, 64'h0, captured);
    check_equal("MBIST register after rst_n", captured[9:0], 10'h001);
    tap_load(IR_IDCODE);

    $display("mbist: functional traffic after the March");
    write_config(5);
    burst_at(cycle + 20, 5);
    wait_outputs(1, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(5);

    // BIST selected with run = 0 holds the functional logic and starts no March
    $display("mbist: hold-off without a March");
    spi_write(REG_IRQ_ENABLE, 16'h0002);
    next_drive();
    drive_samples(7, 32);
    idle_inputs();
    wait_cycles(10);
    spi_check(REG_TRUNC_COUNT, 16'h0001);
    spi_check(REG_IRQ_STATUS, 16'h0005);
    for (int a = 0; a < REGISTERS; a++) begin
      spi_read(7'(a), data);
      kept[a] = data;
    end
    tap_load(IR_MBIST);
    tap_dr(10, 64'h0, captured);
    check_equal("MBIST register before the hold-off", captured[9:0], 10'h000);
    test_mode = 1'b1;
    wait_cycles(200);
    test_mode = 1'b0;
    wait_cycles(10);
    tap_load(IR_IDCODE);
    for (int a = 0; a < REGISTERS; a++) begin
      spi_read(7'(a), data);
      check_equal($sformatf("register %02h after a BIST hold-off", 7'(a)), data, kept[a]);
    end

    // one burst per trial, with BIST selected so that out_valid falls from two edges before the end of the
    // pass to one edge after it. A counted burst must show in LAST_FREQ and LAST_LEVEL, and a lost one must
    // leave them as they were
    $display("mbist: hold-off at the end of an output pass");
    tap_load(IR_MBIST);
    tap_dr(10, 64'h0, captured);
    reported = 5;
    for (int offset = -2; offset <= 1; offset++) begin
      burst = (reported == 5) ? 6 : 5;
      write_config(burst);
      spi_write(REG_IRQ_STATUS, 16'h0007);
      spi_read(REG_BURST_COUNT, count);
      burst_at(cycle + 20, burst);
      wait_word(0, last_edge + LATENCY_LIMIT + 10);
      fall_edge = cycle - word_index + WORDS + 1;
      at_cycle(fall_edge + offset - 4);
      test_mode = 1'b1;
      abort_outputs();

      // out_valid at the pads just after each edge, high after the third and low after the fourth. The pass
      // itself ends on the third edge at offset 1, so that trial is not checked
      for (int k = 1; k <= 4; k++) begin
        @(posedge in_clk);
        #(period_ns * 0.1);
        if (offset <= 0 && k >= 3 && out_valid !== (k == 3))
          fail($sformatf("out_valid %b after CLK edge %0d from BIST selected, expected to fall on the fourth",
                         out_valid, k));
      end
      wait_cycles(16);
      test_mode = 1'b0;
      wait_cycles(20);

      spi_read(REG_BURST_COUNT, data);
      counted = data == count + 16'd1;
      outcome = counted ? "counted" : "lost";
      $display("mbist: hold-off %0d edges from the end of the pass, burst %0d %s", offset, burst, outcome);
      if (!counted && data != count)
        fail($sformatf("BURST_COUNT went from %0d to %0d over a hold-off", count, data));
      if (counted && offset < 0)
        fail($sformatf("burst counted with out_valid held %0d edges before the end of its pass", -offset));
      spi_read(REG_IRQ_STATUS, data);
      check_equal($sformatf("IRQ_STATUS after a hold-off %0d edges from the end of the pass, burst %s", offset,
                            outcome), data, {15'b0, counted});
      if (counted)
        reported = burst;
      spi_read(REG_LAST_FREQ, data);
      check_equal($sformatf("LAST_FREQ after a hold-off %0d edges from the end of the pass, burst %s", offset,
                            outcome), data, status_mem[2*reported][15:0]);
      spi_read(REG_LAST_LEVEL, data);
      check_equal($sformatf("LAST_LEVEL after a hold-off %0d edges from the end of the pass, burst %s", offset,
                            outcome), data, status_mem[2*reported + 1][15:0]);
    end
    tap_load(IR_IDCODE);
  endtask

  // forwarded clock, and the soft output as the hub samples it
  bit hub_on = 1'b0;
  int hub_burst = 0;
  int hub_words = 0;
  logic [15:0] hub_soft = '0;
  logic hub_valid = 1'b0;

  initial forever begin
    @(negedge out_clk);
    hub_soft = out_soft;
    hub_valid = out_valid;
    @(posedge out_clk);
    if (hub_on && hub_valid === 1'b1) begin
      if (hub_words < WORDS && hub_soft !== out_mem[hub_burst*WORDS + hub_words][15:0])
        fail($sformatf("word %0d on out_clk: %h, expected %h", hub_words, hub_soft,
                       out_mem[hub_burst*WORDS + hub_words][15:0]));
      hub_words++;
    end
  end

  task automatic test_outclk();
    int burst;

    burst = require_default_burst();
    $display("outclk: idle and reset");
    wait_cycles(300);
    pulse_rst(60 * period_ns);
    wait_cycles(20);

    $display("outclk: burst sampled on out_clk");
    hub_burst = burst;
    hub_on = 1'b1;
    burst_at(cycle + 20, burst);
    wait_outputs(1, last_edge + LATENCY_LIMIT + WORDS + 50);
    wait_cycles(300);
    hub_on = 1'b0;
    check_equal("words sampled on out_clk", hub_words, WORDS);
  endtask

  // full-scale pilot bursts that take the lane residual sums to their largest values, one in each buffer
  task automatic test_extreme();
    for (int k = 0; k < 2; k++) begin
      write_config(EXTREME + k);
      burst_at(cycle + 20, EXTREME + k);
      $display("burst %0d in at cycles %0d to %0d", EXTREME + k, first_edge, last_edge);
      wait_outputs(k + 1, last_edge + LATENCY_LIMIT + WORDS + 50);
      check_status(EXTREME + k);
    end
  endtask

  // boundary scan through the TAP: registers, SAMPLE, PRELOAD and EXTEST, CLAMP and the resets
  task automatic test_bscan();
    int burst;
    int outputs [20];
    int inputs [23];
    int count;
    bit unused;
    bit out_bit;
    logic [63:0] captured;
    logic [42:0] cells;
    logic [42:0] low_inputs;
    logic [42:0] data;
    logic [42:0] driven;
    logic [42:0] previous;
    logic [42:0] core;
    logic [42:0] held;
    logic [42:0] clamp;
    logic [42:0] static_outputs;
    logic [15:0] value;
    bit trst_tms [17];
    bit trst_tdi [17];

    burst = require_default_burst();
    count = 0;
    for (int b = 0; b < BOUNDARY_BITS; b++)
      if (OUTPUT_CELLS[b]) begin
        outputs[count] = b;
        count++;
      end
    count = 0;
    for (int b = 0; b < BOUNDARY_BITS; b++)
      if (INPUT_CELLS[b]) begin
        inputs[count] = b;
        count++;
      end
    static_outputs = OUTPUT_CELLS;
    static_outputs[CELL_OUT_CLK] = 1'b0;

    $display("bscan: IDCODE and one-bit registers");
    tap_check_idcode();
    for (int code = 0; code < 16; code++)
      if (code == 0 || code == IR_SCAN || code > IR_EXTEST) begin
        tap_load(4'(code));
        tap_check_bypass($sformatf("instruction %b", 4'(code)));
      end
    tap_load(IR_IDCODE);
    tap_check_idcode();

    $display("bscan: register length");
    tap_load(IR_SAMPLE);
    tap_check_boundary_length();

    // in_valid is high only while rst_n holds the writer, and SCK moves only with spi_cs_n high
    $display("bscan: SAMPLE of every pin");
    in_i = 8'hA5;
    in_q = 8'h3C;
    in_valid = 1'b0;
    spi_mosi = 1'b1;
    spi_cs_n = 1'b0;
    boundary_dr({32'($urandom), 11'($urandom)}, 1'b0, 1'b0, cells);
    low_inputs = capture_pins & INPUT_CELLS;
    check_cells("SAMPLE, in_clk low", cells, capture_pins, '1);
    check_cells("SAMPLE, in_clk low, known outputs", cells, '0,
                (43'd1 << CELL_IN_CLK) | (43'd1 << CELL_OUT_CLK) | (43'd1 << CELL_OUT_VALID)
                | (43'd1 << CELL_IRQ) | (43'd1 << CELL_SPI_MISO));
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_ready_at = $realtime + SPI_GAP_NS;
    fork
      pulse_rst(8000.0);
      begin
        #(10.0);
        in_i = 8'h5A;
        in_q = 8'hC3;
        in_valid = 1'b1;
        spi_sck = 1'b1;
        test_mode = 1'b1;
        boundary_dr({32'($urandom), 11'($urandom)}, 1'b1, 1'b0, cells);
        in_valid = 1'b0;
        spi_sck = 1'b0;
        test_mode = 1'b0;
      end
    join
    check_cells("SAMPLE, in_clk high", cells, capture_pins, '1);
    check_cells("SAMPLE, in_clk high, known outputs", cells, (43'd1 << CELL_IN_CLK) | (43'd1 << CELL_OUT_CLK),
                (43'd1 << CELL_IN_CLK) | (43'd1 << CELL_OUT_CLK) | (43'd1 << CELL_OUT_VALID)
                | (43'd1 << CELL_IRQ) | (43'd1 << CELL_SPI_MISO));
    if (((capture_pins & INPUT_CELLS) ^ low_inputs) !== INPUT_CELLS)
      fail("the two SAMPLE patterns do not take every input both ways");
    idle_inputs();

    // outputs at the preloaded values from the falling edge of Update-IR on
    $display("bscan: PRELOAD and EXTEST, walking one and walking zero");
    boundary_dr('0, 1'b0, 1'b0, cells);
    checks_on = 1'b0;
    tap_load_update(IR_EXTEST);
    check_cells("EXTEST, pins after Update-IR", update_after, '0, OUTPUT_CELLS);
    pins_held = 1'b1;
    previous = '0;
    for (int polarity = 0; polarity < 2; polarity++)
      for (int n = 0; n < 23; n++) begin
        data = polarity ? OUTPUT_CELLS : '0;
        if (n < 20)
          data[outputs[n]] = ~data[outputs[n]];
        driven = polarity ? INPUT_CELLS : '0;
        driven[inputs[n]] = ~driven[inputs[n]];
        drive_input_cells(driven);
        boundary_dr(data, driven[CELL_IN_CLK], 1'b0, cells);
        check_cells($sformatf("EXTEST walking %s, input capture", polarity ? "zero" : "one"), cells, driven,
                    INPUT_CELLS);
        check_cells($sformatf("EXTEST walking %s, pins before the falling edge of Update-DR",
                              polarity ? "zero" : "one"), update_before, previous, OUTPUT_CELLS);
        check_cells($sformatf("EXTEST walking %s, pins after the falling edge of Update-DR",
                              polarity ? "zero" : "one"), update_after, data, OUTPUT_CELLS);
        previous = data;
      end

    // the capture flops of the output cells see the core, here idle after rst_n
    $display("bscan: Test-Logic-Reset by TMS");
    drive_input_cells(43'd1 << CELL_SPI_CS_N | 43'd1 << CELL_RST_N);
    idle_inputs();
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    wait_cycles(20);
    boundary_dr(previous, 1'b1, 1'b0, cells);
    core = cells & OUTPUT_CELLS;
    check_cells("EXTEST capture of the idle core", core, 43'd1 << CELL_OUT_CLK,
                (43'd1 << CELL_OUT_CLK) | (43'd1 << CELL_OUT_VALID) | (43'd1 << CELL_IRQ) | (43'd1 << CELL_SPI_MISO));
    held = ~core & static_outputs;
    boundary_dr(held, 1'b1, 1'b0, cells);
    check_cells("EXTEST capture of the idle core, again", cells, core, OUTPUT_CELLS);
    check_cells("EXTEST, pins opposite the core", update_after, held, OUTPUT_CELLS);
    pins_held = 1'b0;
    tap_reset();
    check_core_pins("after Test-Logic-Reset by TMS", core, 20);
    tap_check_idcode();
    tap_load_update(IR_EXTEST);
    check_cells("update flops kept through Test-Logic-Reset", update_after, held, OUTPUT_CELLS);
    pins_held = 1'b1;

    $display("bscan: CLAMP");
    pins_held = 1'b0;
    tap_load_update(IR_SAMPLE);
    check_cells("SAMPLE/PRELOAD, pins after Update-IR", update_after, core, static_outputs);
    clamp = ({32'($urandom), 11'($urandom)} ^ held) & OUTPUT_CELLS;
    boundary_dr(clamp, 1'b0, 1'b0, cells);
    check_cells("PRELOAD leaves the pins on the core", update_after, core, static_outputs);
    tap_load_update(IR_CLAMP);
    check_cells("CLAMP, pins before the falling edge of Update-IR", update_before, core, static_outputs);
    check_cells("CLAMP, pins after", update_after, clamp, OUTPUT_CELLS);
    pins_held = 1'b1;
    tap_check_bypass("CLAMP");
    tap_dr(BOUNDARY_BITS, {32'($urandom), 32'($urandom)}, captured);
    for (int n = 0; n < 50; n++) begin
      {in_i, in_q} = 16'($urandom);
      next_drive();
    end
    check_cells("CLAMP, pins after bypass scans", output_cells(), clamp, OUTPUT_CELLS);

    $display("bscan: Test-Logic-Reset by trst_n");
    pins_held = 1'b0;
    fork
      pulse_trst(TRST_MIN_NS);
      begin
        #(1.0);
        check_cells("pins with trst_n low", output_cells(), core, static_outputs);
      end
    join
    check_core_pins("after trst_n", core, 20);
    tap_check_idcode();
    tap_load_update(IR_EXTEST);
    check_cells("update flops after trst_n", update_after, '0, OUTPUT_CELLS);
    pins_held = 1'b1;

    $display("bscan: all-zeros instruction");
    boundary_dr(held, 1'b1, 1'b0, cells);
    check_cells("EXTEST, pins opposite the core", update_after, held, OUTPUT_CELLS);
    pins_held = 1'b0;
    tap_load_update(4'b0000);
    check_cells("all-zeros instruction, pins before the falling edge of Update-IR", update_before, held,
                OUTPUT_CELLS);
    check_cells("all-zeros instruction, pins after", update_after, core, static_outputs);
    check_core_pins("all-zeros instruction", core, 20);
    tap_check_bypass("all-zeros instruction");

    // with trst_n low, the TMS and TDI of an EXTEST load and of a second IR scan, stopped in Shift-IR
    $display("bscan: trst_n held low through TMS and TDI");
    tap_load(IR_SAMPLE);
    boundary_dr(held, 1'b0, 1'b0, cells);
    trst_n = 1'b0;
    #(TRST_MIN_NS);
    fork
      check_core_pins("trst_n held low", core, 200);
      begin
        trst_tms = '{0, 1, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 1, 0, 0, 0, 0};
        trst_tdi = '{0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0, 1, 0};
        foreach (trst_tms[n]) begin
          tap_step(trst_tms[n], trst_tdi[n], out_bit);
          if (tdo !== 1'b1)
            fail("tdo driven with trst_n low");
        end
      end
    join
    trst_n = 1'b1;
    tap_in_reset = 1'b1;
    tap_ready_at = $realtime + TCK_HALF_NS;
    tap_check_idcode();
    tap_load_update(IR_EXTEST);
    check_cells("update flops after trst_n held low", update_after, '0, OUTPUT_CELLS);
    tap_reset();
    check_core_pins("after Test-Logic-Reset by TMS", core, 20);

    // SAMPLE of the core in the middle of an output pass, with irq high and an ID read on spi_miso
    $display("bscan: rst_n, then a burst sampled in its output pass");
    tap_load(IR_SAMPLE);
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    resume_checks();
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    next_drive();
    drive_samples(7, 32);
    idle_inputs();
    wait_cycles(10);
    if (irq !== 1'b1)
      fail("irq low after a truncated burst with TRUNC enabled");
    burst_at(cycle + 20, burst);
    wait_word(300, last_edge + LATENCY_LIMIT + 400);
    fork
      spi_read(REG_ID, value);
      boundary_dr({32'($urandom), 11'($urandom)}, 1'b1, 1'b1, cells);
    join
    check_equal("ID read during the capture", value, 16'hB0D1);
    check_cells("SAMPLE in an output pass", cells, capture_pins, '1);
    check_cells("SAMPLE in an output pass, known outputs", cells, '1,
                (43'd1 << CELL_OUT_CLK) | (43'd1 << CELL_OUT_VALID) | (43'd1 << CELL_IRQ) | (43'd1 << CELL_SPI_MISO));
    wait_outputs(1, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(burst);
    spi_check(REG_BURST_COUNT, 16'h0001);
    spi_check(REG_TRUNC_COUNT, 16'h0001);
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    spi_write(REG_IRQ_STATUS, 16'h0007);
  endtask

  // SAMPLE/PRELOAD scans without a pause through two workload bursts
  task automatic test_sample_burst();
    int start;
    int starts [2];
    int interval_min;
    int scans;
    bit scanning;
    bit unused;
    bit out_bit;
    logic [42:0] captured;

    tap_load(IR_SAMPLE);
    write_config(0);
    start = cycle + 300;
    scanning = 1'b1;
    scans = 0;
    fork
      begin
        for (int b = 0; b < 2; b++) begin
          burst_at(start + b*INTERVAL, b);
          starts[b] = first_edge;
          $display("burst %0d in at cycles %0d to %0d", b, first_edge, last_edge);
        end
      end
      begin
        at_cycle(start + 200);
        write_config(1);
        at_cycle(start + INTERVAL + 200);
        wait_outputs(1, start + SAMPLES + LATENCY_LIMIT + WORDS + 100);
        check_status(0);
        spi_check(REG_BURST_COUNT, 16'h0001);
        wait_outputs(2, start + INTERVAL + SAMPLES + LATENCY_LIMIT + WORDS + 100);
        check_status(1);
        spi_check(REG_BURST_COUNT, 16'h0002);
        spi_check(REG_OVERRUN_COUNT, 0);
        spi_check(REG_TRUNC_COUNT, 0);
        scanning = 1'b0;
      end
      begin
        // Update-DR straight to Select-DR-Scan, never through Run-Test/Idle
        tap_begin();
        tap_step(1'b1, 1'b0, unused);
        while (scanning) begin
          tap_step(1'b0, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
          for (int b = 0; b < BOUNDARY_BITS; b++) begin
            tap_step(b == BOUNDARY_BITS - 1, 1'($urandom), out_bit);
            captured[b] = out_bit;
          end
          tap_step(1'b1, 1'b0, unused);
          tap_step(1'b1, 1'b0, unused);
          scans++;
          if (captured[CELL_RST_N] !== 1'b1 || captured[CELL_TEST_MODE] !== 1'b0)
            fail("SAMPLE captured rst_n or test_mode wrong");
        end
        tap_reset();
      end
    join

    interval_min = starts[1] - starts[0];
    if (interval_min != INTERVAL)
      fail($sformatf("bursts %0d cycles apart, scheduled %0d", interval_min, INTERVAL));
    if (bursts_out != 2)
      fail($sformatf("%0d of 2 bursts out", bursts_out));
    $display("sample_burst: %0d SAMPLE/PRELOAD scans", scans);
    $display("FIGURE burst_interval_cycles %0d", interval_min);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // EXTEST against a burst and against test_mode, then scan and BIST
  task automatic test_bscan_modes();
    int burst;
    int start;
    int hold_start;
    int captures;
    int capture_cycles [32];
    logic [15:0] capture_words [32];
    int first_word;
    bit match;
    logic [63:0] captured;
    logic [42:0] cells;
    logic [42:0] held;

    burst = require_default_burst();

    $display("bscan_modes: EXTEST loaded in a burst's pass");
    write_config(1);
    burst_at(cycle + 20, 1);
    at_cycle(last_edge + 700);
    checks_on = 1'b0;
    abort_outputs();
    tap_load(IR_EXTEST);
    wait_cycles(200);
    tap_reset();
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    resume_checks();
    fork
      burst_at(burst_after_reset(), burst);
      check_defaults(status_word(1'b0, 0, 2'd1, 2'd0));
    join
    wait_outputs(1, last_edge + LATENCY_LIMIT + WORDS + 50);
    check_status(burst);

    // run = 1, so a March would start if BIST were selected. The core runs a burst on its pins, and the
    // output cells' capture flops show its words, which scan or the BIST hold-off would stop.
    $display("bscan_modes: EXTEST with test_mode high");
    tap_load(IR_MBIST);
    tap_dr(10, 64'h1, captured);
    tap_dr(10, 64'h1, captured);
    check_equal("MBIST register before EXTEST", captured[9:0], 10'h001);
    held = {32'($urandom), 11'($urandom)} & OUTPUT_CELLS;
    tap_load(IR_SAMPLE);
    boundary_dr(held, 1'b0, 1'b0, cells);
    write_config(2);
    checks_on = 1'b0;
    tap_load_update(IR_EXTEST);
    check_cells("EXTEST, pins after Update-IR", update_after, held, OUTPUT_CELLS);
    pins_held = 1'b1;
    hold_start = cycle;
    test_mode = 1'b1;
    next_drive();
    drive_samples(2, SAMPLES);
    idle_inputs();
    captures = 0;
    while (cycle < last_edge + LATENCY_LIMIT + WORDS + 200) begin
      boundary_dr(held, 1'b1, 1'b0, cells);
      if (cells[CELL_OUT_VALID] === 1'b1 && captures < 32) begin
        capture_cycles[captures] = capture_cycle;
        capture_words[captures] = soft_from_cells(cells);
        captures++;
      end
    end
    if (captures < 3)
      fail($sformatf("out_valid high in %0d EXTEST captures, expected at least 3", captures));

    // one word per cycle, so every capture must sit at the same offset into burst 2
    first_word = -1;
    for (int m = 0; m < WORDS && first_word < 0 && captures > 0; m++) begin
      match = 1'b1;
      for (int c = 0; c < captures; c++)
        if (m + capture_cycles[c] - capture_cycles[0] >= WORDS
            || capture_words[c] !== out_mem[2*WORDS + m + capture_cycles[c] - capture_cycles[0]][15:0])
          match = 1'b0;
      if (match)
        first_word = m;
    end
    if (first_word < 0)
      fail("out_soft captured in EXTEST is not burst 2 word by word");
    else begin
      $display("bscan_modes: %0d captures in the output pass, first word %0d at cycle %0d", captures,
               first_word, capture_cycles[0]);
      if (capture_cycles[0] - first_word - last_edge > LATENCY_LIMIT)
        fail($sformatf("burst 2 latency %0d cycles in EXTEST", capture_cycles[0] - first_word - last_edge));
    end
    check_cells("EXTEST, pins after the burst", output_cells(), held, OUTPUT_CELLS);
    at_cycle(hold_start + 10240 + 2000);
    test_mode = 1'b0;
    pins_held = 1'b0;
    tap_reset();
    tap_load(IR_MBIST);
    tap_dr(10, 64'h1, captured);
    check_equal("MBIST done and fail after EXTEST with test_mode high", captured[9:1], 9'h000);
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    resume_checks();

    $display("bscan_modes: zeros shifted through the scan chains");
    test_mode = 1'b1;
    tap_load(IR_SCAN);
    checks_on = 1'b0;
    period_ns = SCAN_PERIOD_NS;
    wait_cycles(2);
    {in_i, in_q} = '0;
    in_valid = 1'b1;
    for (int n = 0; n < SCAN_FLUSH; n++) begin
      next_drive();
      if (n >= SCAN_FLUSH - 64 && out_soft !== 16'h0000) begin
        fail($sformatf("out_soft %h after %0d scan shifts of zeros", out_soft, n + 1));
        break;
      end
    end
    idle_inputs();
    test_mode = 1'b0;
    tap_load(IR_IDCODE);
    period_ns = function_period_ns;
    wait_cycles(4);
    pulse_rst(RESET_MIN_CYCLES * period_ns);
    checks_on = 1'b1;

    $display("bscan_modes: March over every SRAM");
    test_mode = 1'b1;
    tap_load(IR_MBIST);
    tap_dr(10, 64'h1, captured);
    start = cycle;
    captured = '0;
    while (!captured[1] && cycle < start + 40000) begin
      wait_cycles(1000);
      tap_dr(10, 64'h1, captured);
    end
    check_equal("MBIST result", captured[9:0], 10'h003);
    test_mode = 1'b0;
    pulse_trst(TRST_MIN_NS);
    tap_check_idcode();

    $display("bscan_modes: functional traffic after the March");
    reset_and_check(burst);
  endtask

  initial begin
    int seed_state;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Icarus Verilog writes the next state back into the argument
    seed_state = seed;
    void'($urandom(seed_state));
    void'($value$plusargs("test=%s", test_name));
    load_vectors();
    power_on();
    $display("test %s seed %0d period %0.3f ns, %0d lanes", test_name, seed, period_ns, LANES);

    // an if chain, because Icarus Verilog mismatches a case on a string
    if (test_name == "workload")
      test_workload();
    else if (test_name == "quarter")
      test_quarter();
    else if (test_name == "idle")
      test_idle();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "drops")
      test_drops();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "reset_min")
      test_reset_min();
    else if (test_name == "modes")
      test_modes();
    else if (test_name == "mbist")
      test_mbist();
    else if (test_name == "outclk")
      test_outclk();
    else if (test_name == "extreme")
      test_extreme();
    else if (test_name == "bscan")
      test_bscan();
    else if (test_name == "sample_burst")
      test_sample_burst();
    else if (test_name == "bscan_modes")
      test_bscan_modes();
    else
      fail($sformatf("unknown test '%s'", test_name));
    wait_idle(cycle + 3 * INTERVAL);
    wait_cycles(20);
    $display("test %s done at cycle %0d, %0d bursts out, %0d errors", test_name, cycle, bursts_out, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
