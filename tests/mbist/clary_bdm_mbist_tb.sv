`timescale 1ns/1ps
`include "macros.svh"

module clary_bdm_mbist_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real TCK_HALF_NS = 50.0;
  localparam int RESET_CYCLES = 8;
  localparam int MACROS = 8;
  localparam int WORDS = 1024;
  localparam int MARCH_OPS = 10 * WORDS;
  localparam int LAST_OP = MARCH_OPS - 1;
  localparam int DONE_LIMIT = 1000;
  localparam int POLL_CYCLES = 200;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [31:0] IDCODE = 32'h2B0D1001;

  // fault kinds
  localparam int STUCK = 0;
  localparam int COUPLING_SET = 1;
  localparam int COUPLING_INVERT = 2;
  localparam int PIN = 3;

  // one fault per macro, with the March operation that first reads it and the number of wrong reads
  int fault_kind [MACROS] = '{STUCK, STUCK, COUPLING_SET, COUPLING_INVERT, PIN, PIN, STUCK, COUPLING_SET};
  int fault_address [MACROS] = '{'h000, 'h3FF, 'h3FF, 'h1FF, 0, 0, 'h2AA, 'h3FF};
  int fault_bit [MACROS] = '{0, 15, 6, 9, 3, 12, 9, 15};
  bit fault_value [MACROS] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
  int aggressor [MACROS] = '{0, 0, 'h155, 'h200, 0, 0, 0, 'h000};
  bit aggressor_rise [MACROS] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
  int first_sensed [MACROS] = '{3072, 3070, LAST_OP, 4094, 3072, 1024, 2388, LAST_OP};
  int wrong_reads [MACROS] = '{2, 3, 1, 2, 2048, 3072, 3, 1};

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
  wire tdo;

  clary_bdm dut (
    .in_i(in_i),
    .in_q(in_q),
    .in_valid(in_valid),
    .in_clk(in_clk),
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

  always #(CLK_HALF_NS) in_clk = ~in_clk;

  int cycle = 0;
  always @(posedge in_clk)
    cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic string macro_name(input int k);
    return $sformatf("u_sram_%0d_%0d", k / 2, k % 2);
  endfunction

  task automatic wait_until(input int target);
    while (cycle < target)
      @(posedge in_clk);
  endtask

  // jtag host
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic unused;
    logic out_bit;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int b = 0; b < 4; b++) begin
      tap_step(b == 3, code[b], out_bit);
      captured[b] = out_bit;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("IR capture %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic unused;
    logic out_bit;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int b = 0; b < length; b++) begin
      tap_step(b == length - 1, data[b], out_bit);
      captured[b] = out_bit;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // {fail[7:0], done, run}, and run is shifted back in as given
  task automatic mbist_scan(input bit run, output logic [9:0] result);
    logic [31:0] captured;
    tap_dr(10, {31'd0, run}, captured);
    result = captured[9:0];
  endtask

  // march c- as every macro must see it: {write, data, address}
  function automatic logic [11:0] march_op(input int n);
    int element;
    int index;
    int address;
    bit write;
    if (n < WORDS)
      return {1'b1, 1'b0, 10'(n)};
    if (n >= MARCH_OPS - WORDS)
      return {1'b0, 1'b0, 10'(n - (MARCH_OPS - WORDS))};
    element = 1 + (n - WORDS) / (2 * WORDS);
    index = (n - WORDS) % (2 * WORDS);
    address = (element == 3 || element == 4) ? WORDS - 1 - index / 2 : index / 2;
    write = index % 2;
    return {write, write ? element % 2 == 1 : element % 2 == 0, 10'(address)};
  endfunction

  // macro pins
  `define MACRO_PINS(pin) {`SRAM_7 .pin, `SRAM_6 .pin, `SRAM_5 .pin, `SRAM_4 .pin, \
                           `SRAM_3 .pin, `SRAM_2 .pin, `SRAM_1 .pin, `SRAM_0 .pin}

  wire [MACROS-1:0] macro_clk = `MACRO_PINS(A_BIST_CLK);
  wire [MACROS-1:0] macro_men = `MACRO_PINS(A_MEN);
  wire [MACROS-1:0] macro_bist_en = `MACRO_PINS(A_BIST_EN);
  wire [MACROS-1:0] macro_bist_men = `MACRO_PINS(A_BIST_MEN);
  wire [MACROS-1:0] macro_bist_wen = `MACRO_PINS(A_BIST_WEN);
  wire [MACROS-1:0] macro_bist_ren = `MACRO_PINS(A_BIST_REN);
  wire [10*MACROS-1:0] macro_bist_addr = `MACRO_PINS(A_BIST_ADDR);
  wire [16*MACROS-1:0] macro_bist_din = `MACRO_PINS(A_BIST_DIN);
  wire [16*MACROS-1:0] macro_dout = `MACRO_PINS(A_DOUT);

  // operations seen at the pins during one March
  int ops [MACROS];
  int writes [MACROS];
  int reads [MACROS];
  int bad_ops [MACROS];
  int first_cycle [MACROS];
  int last_cycle [MACROS];
  int mismatches [MACROS];
  int first_mismatch [MACROS];
  bit read_pending [MACROS];
  int read_op [MACROS];
  logic [15:0] read_expect [MACROS];

  task automatic clear_counts();
    for (int k = 0; k < MACROS; k++) begin
      ops[k] = 0;
      writes[k] = 0;
      reads[k] = 0;
      bad_ops[k] = 0;
      first_cycle[k] = -1;
      last_cycle[k] = -1;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      read_pending[k] = 1'b0;
    end
  endtask

  function automatic string op_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic record_op(input int k);
    logic [11:0] expected;
    logic [11:0] seen;
    bit write;
    write = macro_bist_wen[k];
    seen = {write, macro_bist_din[16*k], macro_bist_addr[10*k +: 10]};
    expected = march_op(ops[k]);
    if (first_cycle[k] < 0)
      first_cycle[k] = cycle;
    last_cycle[k] = cycle;

    // a read shows no data, and the data of a write must fill the word
    if (!write)
      seen[10] = expected[10];
    if (ops[k] >= MARCH_OPS || macro_bist_en[k] !== 1'b1 || macro_men[k] !== 1'b0
        || macro_bist_wen[k] === macro_bist_ren[k] || seen !== expected
        || (write && macro_bist_din[16*k +: 16] !== {16{expected[10]}})) begin
      bad_ops[k]++;
      if (bad_ops[k] <= 3)
        fail($sformatf("%s op %0d: en %b men %b wen %b ren %b addr %h din %h, expected %s of %h at %h",
                       macro_name(k), ops[k], macro_bist_en[k], macro_men[k], macro_bist_wen[k],
                       macro_bist_ren[k], macro_bist_addr[10*k +: 10], macro_bist_din[16*k +: 16],
                       op_name(expected[11]), {16{expected[10]}}, expected[9:0]));
    end
    if (write) begin
      writes[k]++;
    end else begin
      reads[k]++;
      read_pending[k] = 1'b1;
      read_op[k] = ops[k];
      read_expect[k] = {16{expected[10]}};
    end
    ops[k]++;
  endtask

  // read data is taken just ahead of the next macro clock edge, which in an annotated netlist is 7 ns after the
  // read at the slow corner, and the pins are judged only once rst_n has released
  for (genvar k = 0; k < MACROS; k++) begin : g_probe
    always @(posedge macro_clk[k])
      if (rst_n === 1'b1 && macro_bist_men[k] !== 1'b0) begin
        record_op(k);
        if (read_pending[k]) begin
          #(2 * CLK_HALF_NS - 0.5);
          read_pending[k] = 1'b0;
          if (macro_dout[16*k +: 16] !== read_expect[k]) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0)
              first_mismatch[k] = read_op[k];
          end
        end
      end
  end

  // memory arrays of the kit model
  function automatic logic peek(input int k, input int address, input int bit_index);
    case (k)
      0: return `SRAM_0 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      1: return `SRAM_1 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      2: return `SRAM_2 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      3: return `SRAM_3 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      4: return `SRAM_4 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      5: return `SRAM_5 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      6: return `SRAM_6 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      7: return `SRAM_7 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      default: return 1'bx;
    endcase
  endfunction

  task automatic poke(input int k, input int address, input int bit_index, input logic value);
    case (k)
      0: `SRAM_0 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      1: `SRAM_1 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      2: `SRAM_2 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      3: `SRAM_3 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      4: `SRAM_4 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      5: `SRAM_5 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      6: `SRAM_6 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      7: `SRAM_7 .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      default: fail($sformatf("no macro %0d", k));
    endcase
  endtask

  // output pin faults hold A_DOUT bits while the model drives the others
  logic [15:0] pin_low = '0;
  logic [15:0] pin_high = '0;

  `define PIN_VALUE(path) path .i_SRAM_1P_behavioral_bm_bist.dr_r & ~pin_low | pin_high

  wire [15:0] pin_value_0 = `PIN_VALUE(`SRAM_0);
  wire [15:0] pin_value_1 = `PIN_VALUE(`SRAM_1);
  wire [15:0] pin_value_2 = `PIN_VALUE(`SRAM_2);
  wire [15:0] pin_value_3 = `PIN_VALUE(`SRAM_3);
  wire [15:0] pin_value_4 = `PIN_VALUE(`SRAM_4);
  wire [15:0] pin_value_5 = `PIN_VALUE(`SRAM_5);
  wire [15:0] pin_value_6 = `PIN_VALUE(`SRAM_6);
  wire [15:0] pin_value_7 = `PIN_VALUE(`SRAM_7);

  // icarus evaluates a forced expression only once, so each force takes a plain net
  task automatic force_pins(input int k);
    case (k)
      0: force `SRAM_0 .A_DOUT = pin_value_0;
      1: force `SRAM_1 .A_DOUT = pin_value_1;
      2: force `SRAM_2 .A_DOUT = pin_value_2;
      3: force `SRAM_3 .A_DOUT = pin_value_3;
      4: force `SRAM_4 .A_DOUT = pin_value_4;
      5: force `SRAM_5 .A_DOUT = pin_value_5;
      6: force `SRAM_6 .A_DOUT = pin_value_6;
      7: force `SRAM_7 .A_DOUT = pin_value_7;
      default: fail($sformatf("no macro %0d", k));
    endcase
  endtask

  task automatic release_pins(input int k);
    case (k)
      0: release `SRAM_0 .A_DOUT;
      1: release `SRAM_1 .A_DOUT;
      2: release `SRAM_2 .A_DOUT;
      3: release `SRAM_3 .A_DOUT;
      4: release `SRAM_4 .A_DOUT;
      5: release `SRAM_5 .A_DOUT;
      6: release `SRAM_6 .A_DOUT;
      7: release `SRAM_7 .A_DOUT;
      default: fail($sformatf("no macro %0d", k));
    endcase
  endtask

  // cell faults act between clock edges, after the March has written
  int fault_macro = -1;
  int excitations = 0;
  logic aggressor_value;

  always @(negedge in_clk)
    if (fault_macro >= 0) begin : apply
      int k;
      logic victim;
      logic now;
      k = fault_macro;
      victim = peek(k, fault_address[k], fault_bit[k]);
      case (fault_kind[k])
        STUCK:
          if (victim !== fault_value[k]) begin
            if (victim === !fault_value[k])
              excitations++;
            poke(k, fault_address[k], fault_bit[k], fault_value[k]);
          end
        COUPLING_SET, COUPLING_INVERT: begin
          now = peek(k, aggressor[k], fault_bit[k]);
          if (aggressor_value === !aggressor_rise[k] && now === aggressor_rise[k]) begin
            excitations++;
            poke(k, fault_address[k], fault_bit[k], fault_kind[k] == COUPLING_SET ? fault_value[k] : !victim);
          end
          aggressor_value = now;
        end
        default: ;
      endcase
    end

  function automatic string fault_text(input int k);
    case (fault_kind[k])
      STUCK: return $sformatf("cell %h bit %0d stuck at %0d", 10'(fault_address[k]), fault_bit[k], fault_value[k]);
      COUPLING_SET: return $sformatf("cell %h bit %0d set to %0d when cell %h %s", 10'(fault_address[k]), fault_bit[k],
                                     fault_value[k], 10'(aggressor[k]), aggressor_rise[k] ? "rises" : "falls");
      COUPLING_INVERT: return $sformatf("cell %h bit %0d inverted when cell %h %s", 10'(fault_address[k]),
                                        fault_bit[k], 10'(aggressor[k]), aggressor_rise[k] ? "rises" : "falls");
      default: return $sformatf("A_DOUT[%0d] stuck at %0d", fault_bit[k], fault_value[k]);
    endcase
  endfunction

  task automatic inject(input int k);
    excitations = 0;
    if (fault_kind[k] == PIN) begin
      pin_low = fault_value[k] ? 16'h0000 : 16'h0001 << fault_bit[k];
      pin_high = fault_value[k] ? 16'h0001 << fault_bit[k] : 16'h0000;
      force_pins(k);
    end else begin
      aggressor_value = peek(k, aggressor[k], fault_bit[k]);
      fault_macro = k;
    end
  endtask

  task automatic remove(input int k);
    fault_macro = -1;
    if (fault_kind[k] == PIN)
      release_pins(k);
  endtask

  // one March through the TAP, with a fault in macro faulty or in none
  task automatic run_march(input int faulty);
    logic [9:0] result;
    logic [7:0] expected;
    string label;
    int start;

    if (faulty < 0)
      label = "fault-free";
    else
      label = {macro_name(faulty), ", ", fault_text(faulty)};
    expected = faulty < 0 ? 8'h00 : 8'h01 << faulty;
    clear_counts();

    // test-logic-reset ends any earlier March, and the fault is in place before BIST is selected
    tap_reset();
    if (faulty >= 0)
      inject(faulty);
    tap_ir(IR_MBIST);
    mbist_scan(1'b1, result);
    start = cycle;
    if (result[0] !== 1'b0)
      fail($sformatf("%s: run %b before the first Update-DR, expected 0", label, result[0]));

    // done cannot rise before the last operation, and the fail bits read 0 until it does
    while (cycle + POLL_CYCLES < start + MARCH_OPS) begin
      mbist_scan(1'b1, result);
      if (result !== 10'b0000000001) begin
        fail($sformatf("%s: MBIST register %b at cycle %0d of the March, expected 0000000001", label, result,
                       cycle - start));
        break;
      end
    end
    wait_until(start + MARCH_OPS);
    result = '0;
    while (result[1] !== 1'b1 && cycle < start + MARCH_OPS + DONE_LIMIT)
      mbist_scan(1'b1, result);
    if (result !== {expected, 2'b11})
      fail($sformatf("%s: MBIST register %b, expected %b", label, result, {expected, 2'b11}));

    // the operations at the pins
    for (int k = 0; k < MACROS; k++) begin
      if (ops[k] != MARCH_OPS || writes[k] != MARCH_OPS / 2 || reads[k] != MARCH_OPS / 2
          || last_cycle[k] - first_cycle[k] != LAST_OP || bad_ops[k] != 0)
        fail($sformatf("%s: %s had %0d operations (%0d writes, %0d reads, %0d wrong) over %0d cycles, expected %0d over %0d",
                       label, macro_name(k), ops[k], writes[k], reads[k], bad_ops[k],
                       last_cycle[k] - first_cycle[k] + 1, MARCH_OPS, MARCH_OPS));
      if (k != faulty && mismatches[k] != 0)
        fail($sformatf("%s: %s read %0d wrong words without a fault", label, macro_name(k), mismatches[k]));
    end
    if (faulty >= 0) begin
      if (fault_kind[faulty] != PIN && excitations == 0)
        fail($sformatf("%s: fault never excited", label));
      if (first_mismatch[faulty] != first_sensed[faulty] || mismatches[faulty] != wrong_reads[faulty])
        fail($sformatf("%s: %0d wrong reads from operation %0d, expected %0d from %0d", label, mismatches[faulty],
                       first_mismatch[faulty], wrong_reads[faulty], first_sensed[faulty]));
    end
    if (faulty < 0)
      $display("march %s: register %b after %0d cycles, %0d operations per macro", label, result, cycle - start,
               ops[0]);
    else
      $display("march %s: register %b after %0d cycles, %0d wrong reads from operation %0d", label, result,
               cycle - start, mismatches[faulty], first_mismatch[faulty]);

    mbist_scan(1'b0, result);
    if (faulty >= 0)
      remove(faulty);
  endtask

  // runs
  bit clean = 1'b1;
  logic [7:0] faults = 8'hFF;

  initial begin
    logic [31:0] captured;
    int runs;
    int value;

    if ($value$plusargs("clean=%d", value))
      clean = value != 0;
    void'($value$plusargs("faults=%h", faults));
    runs = clean + $countones(faults);

    // both resets fall and spi_cs_n rises together, so that every asynchronous reset sees its edge
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge in_clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(2 * TCK_HALF_NS);
    test_mode = 1'b1;

    tap_reset();
    tap_dr(32, 32'h0, captured);
    if (captured !== IDCODE)
      fail($sformatf("IDCODE %h, expected %h", captured, IDCODE));

    if (clean)
      run_march(-1);
    for (int k = 0; k < MACROS; k++)
      if (faults[k])
        run_march(k);

    if (runs > 0 && errors == 0)
      $display("MBIST PASS: %0d Marches, %0d with a fault, %0d cycles", runs, $countones(faults), cycle);
    else
      $display("MBIST FAIL: %0d errors in %0d Marches", errors, runs);
    $finish;
  end

  // watchdog
  initial begin
    #(3_000_000.0);
    $display("MBIST FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
