`timescale 1ns/1ps

package clary_bdm_gating_pkg;

  localparam int GATES_MAX = 64;

  string gate_path [GATES_MAX];
  int gate_edges [GATES_MAX];
  int gates = 0;

endpackage

// bound into the gate cell, not reached by a path from the bench, because the mutants check
// simulates a flattened netlist that keeps only cell instances, named after the RTL hierarchy
module clary_bdm_gating_probe (
  input logic gated_clk
);

  int index = -1;

  initial begin
    index = clary_bdm_gating_pkg::gates;
    clary_bdm_gating_pkg::gates++;
    if (index < clary_bdm_gating_pkg::GATES_MAX) begin
      clary_bdm_gating_pkg::gate_path[index] = $sformatf("%m");
      clary_bdm_gating_pkg::gate_edges[index] = 0;
    end
  end

  always @(posedge gated_clk)
    if (index >= 0 && index < clary_bdm_gating_pkg::GATES_MAX)
      clary_bdm_gating_pkg::gate_edges[index]++;

endmodule

module clary_bdm_gating_tb;

  import clary_bdm_gating_pkg::*;

  localparam int LANES = 2;
  localparam int SAMPLES = 4096;
  localparam int WORDS = 2048;
  localparam int PASS_CYCLES = SAMPLES / LANES;
  localparam int PASSES = 3;
  localparam int IDLE_CYCLES = 2000;
  localparam int SETTLE_CYCLES = 64;
  localparam int OUTPUT_CYCLES = 12000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam real SCK_HALF_NS = 20.0;
  localparam real SPI_GAP_NS = 40.0;
  localparam real SPI_AFTER_RESET_NS = 100.0;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_PILOT_SEED = 7'h02;
  localparam logic [6:0] REG_PILOT_LEVEL = 7'h03;
  localparam logic [6:0] REG_SOFT_SCALE = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
  localparam logic [6:0] REG_STATUS = 7'h07;
  localparam logic [6:0] REG_BURST_COUNT = 7'h08;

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

  bind sg13g2_slgcp_1 clary_bdm_gating_probe u_gating_probe (.gated_clk(GCLK));

  real period_ns = 10.0;
  int seed = 1;
  int errors = 0;
  int cycle = -1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void check_equal(input string what, input logic [15:0] got, input logic [15:0] expected);
    if (got !== expected)
      fail($sformatf("%s: got %h, expected %h", what, got, expected));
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

  task automatic next_drive();
    @(posedge in_clk);
    #(period_ns * 0.25);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_drive();
  endtask

  // watchdog
  initial begin
    #1;
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  // units and their gates
  localparam int WRITER = 0;
  localparam int ESTIMATOR = 1;
  localparam int PACKER = 2;
  localparam int MBIST = 3;
  localparam int LANE0 = 4;
  localparam int UNITS = LANE0 + LANES;

  string unit_name [UNITS];
  string unit_scope [UNITS];
  int unit_gate [UNITS];

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic find_units();
    int found;
    unit_name[WRITER] = "writer";
    unit_scope[WRITER] = ".dut.u_core.u_cg_writer.";
    unit_name[ESTIMATOR] = "estimator";
    unit_scope[ESTIMATOR] = ".dut.u_core.u_cg_estimator.";
    unit_name[PACKER] = "packer";
    unit_scope[PACKER] = ".dut.u_core.u_cg_packer.";
    unit_name[MBIST] = "mbist";
    unit_scope[MBIST] = ".dut.u_core.u_cg_mbist.";
    for (int k = 0; k < LANES; k++) begin
      unit_name[LANE0 + k] = $sformatf("lane %0d", k);
      unit_scope[LANE0 + k] = $sformatf(".dut.u_core.g_lane[%0d].u_cg.", k);
    end

    if (gates > GATES_MAX)
      fail($sformatf("%0d clock gates, more than the %0d probes", gates, GATES_MAX));
    for (int u = 0; u < UNITS; u++) begin
      found = 0;
      unit_gate[u] = -1;
      for (int g = 0; g < gates && g < GATES_MAX; g++)
        if (contains(gate_path[g], unit_scope[u])) begin
          found++;
          unit_gate[u] = g;
        end
      if (found != 1)
        fail($sformatf("%0d clock gates under %s, expected one", found, unit_scope[u]));
    end
    $display("gating: %0d clock gates probed", gates);
  endtask

  function automatic int unit_edges(input int unit);
    return unit_gate[unit] < 0 ? 0 : gate_edges[unit_gate[unit]];
  endfunction

  // spi host
  realtime spi_ready_at = 0;

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data,
                           output logic [15:0] read_data);
    logic [31:0] bits;
    int edges;
    if ($realtime < spi_ready_at)
      #(spi_ready_at - $realtime);
    #(0.37 * period_ns);
    bits = read ? {1'b1, address, 8'($urandom), 16'($urandom)} : {1'b0, address, data, 8'h00};
    edges = read ? 32 : 24;
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int e = 1; e <= edges; e++) begin
      spi_mosi = bits[32 - e];
      #(SCK_HALF_NS);
      if (read && e >= 17)
        read_data[32 - e] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SCK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_ready_at = $realtime + SPI_GAP_NS;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, unused);
  endtask

  task automatic spi_check(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] data;
    spi_frame(1'b1, address, 16'h0000, data);
    check_equal($sformatf("register %02h", address), data, expected);
  endtask

  // power-on, as in the main bench
  task automatic power_on();
    #(1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    spi_cs_n = 1'b1;
    wait_cycles(6);

    // a two-state simulator starts the reset synchronizer at 0, so a second pulse is needed
    // to give the flops behind it a reset edge
    rst_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b0;
    wait_cycles(6);
    trst_n = 1'b1;
    rst_n = 1'b1;
    spi_ready_at = $realtime + SPI_AFTER_RESET_NS;
  endtask

  task automatic configure();
    spi_write(REG_PILOT_SEED, 16'h1357);
    spi_write(REG_PILOT_LEVEL, 16'h0246);
    spi_write(REG_SOFT_SCALE, 16'h0081);
    spi_write(REG_IRQ_ENABLE, 16'h0007);
    spi_write(REG_CONTROL, 16'h0001);
    spi_check(REG_ID, 16'hB0D1);
    spi_check(REG_PILOT_LEVEL, 16'h0246);
  endtask

  // every gate in the chip stays shut while the data pins move with in_valid low
  task automatic check_quiet(input string what);
    int opening [GATES_MAX];
    int running;
    for (int g = 0; g < GATES_MAX; g++)
      opening[g] = gate_edges[g];
    for (int n = 0; n < IDLE_CYCLES; n++) begin
      {in_i, in_q} = 16'($urandom);
      next_drive();
    end
    running = 0;
    for (int g = 0; g < gates && g < GATES_MAX; g++)
      if (gate_edges[g] != opening[g]) begin
        running++;
        fail($sformatf("%s: %s made %0d edges in %0d cycles", what, gate_path[g], gate_edges[g] - opening[g],
                       IDLE_CYCLES));
      end
    $display("gating: %s, %0d of %0d gated clocks made an edge in %0d cycles", what, running, gates, IDLE_CYCLES);
  endtask

  task automatic check_ran(input string what, input int unit, input int edges, input int least);
    $display("gating: %s clock, %0d edges in %s", unit_name[unit], edges, what);
    if (edges < least)
      fail($sformatf("%s clock made %0d edges in %s, fewer than %0d", unit_name[unit], edges, what, least));
  endtask

  // one burst of random samples, processed and output in full
  task automatic run_burst();
    int start [UNITS];
    int passes [UNITS];
    int words;
    int deadline;

    for (int u = 0; u < UNITS; u++)
      start[u] = unit_edges(u);
    for (int n = 0; n < SAMPLES; n++) begin
      {in_i, in_q} = 16'($urandom);
      in_valid = 1'b1;
      next_drive();
    end
    in_valid = 1'b0;
    check_ran("the burst's samples", WRITER, unit_edges(WRITER) - start[WRITER], SAMPLES);

    for (int u = 0; u < UNITS; u++)
      passes[u] = unit_edges(u);
    deadline = cycle + OUTPUT_CYCLES;
    while (out_valid !== 1'b1 && cycle < deadline)
      next_drive();
    words = 0;
    while (out_valid === 1'b1 && cycle < deadline) begin
      words++;
      next_drive();
    end
    if (words != WORDS)
      fail($sformatf("%0d words out by cycle %0d, expected %0d", words, cycle, WORDS));
    check_ran("the passes", ESTIMATOR, unit_edges(ESTIMATOR) - passes[ESTIMATOR], PASSES * PASS_CYCLES);
    for (int k = 0; k < LANES; k++)
      check_ran("the passes", LANE0 + k, unit_edges(LANE0 + k) - passes[LANE0 + k], PASSES * PASS_CYCLES);
    check_ran("the output", PACKER, unit_edges(PACKER) - passes[PACKER], WORDS);

    spi_check(REG_BURST_COUNT, 16'h0001);
    spi_check(REG_STATUS, 16'h0000);
  endtask

  initial begin
    int seed_state;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));

    power_on();
    $display("gating seed %0d period %0.3f ns, %0d lanes", seed, period_ns, LANES);
    find_units();
    configure();
    wait_cycles(SETTLE_CYCLES);
    check_quiet("idle after configuration");

    run_burst();
    wait_cycles(SETTLE_CYCLES);
    check_quiet("idle after the burst");

    $display("gating done at cycle %0d, %0d errors", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
