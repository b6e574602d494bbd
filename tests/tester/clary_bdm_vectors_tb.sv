`timescale 1ns/10ps

module clary_bdm_vectors_tb;

  localparam real FREE_CLK_HALF_NS = 5.0;
  localparam int SHOWN_MISSES = 40;

  logic in_clk = 1'b0;
  logic [7:0] in_i = '0;
  logic [7:0] in_q = '0;
  logic in_valid = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic tck = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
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

  // free-running clk while TAP vectors play
  bit free_clock = 1'b1;
  always begin
    #(FREE_CLK_HALF_NS);
    if (free_clock) in_clk = ~in_clk;
  end

  task automatic stop_clock();
    if (!free_clock) return;
    while (in_clk !== 1'b0) #(FREE_CLK_HALF_NS);
    free_clock = 1'b0;
    #(2 * FREE_CLK_HALF_NS);
  endtask

  int misses = 0;
  int compares = 0;
  int lines = 0;

  function automatic bit expect_bit(input string kind, input int line, input int index, input byte expected,
                                    input logic value);
    logic wanted;
    case (expected)
      "X": return 1'b1;
      "Z": wanted = 1'bz;
      "0": wanted = 1'b0;
      "1": wanted = 1'b1;
      default: $fatal(1, "%0s line %0d: expected value %c", kind, line, expected);
    endcase
    compares++;
    if (value === wanted) return 1'b1;
    misses++;
    if (misses <= SHOWN_MISSES) begin
      if (kind == "tap") $display("MISS tap line %0d expected %c got %b", line, expected, value);
      else if (kind == "pin") $display("MISS pin line %0d output %0d expected %c got %b", line, index, expected, value);
      else $display("MISS scan line %0d chain %0d expected %c got %b", line, index, expected, value);
    end
    return 1'b0;
  endfunction

  function automatic bit bit_of(input byte text);
    if (text == "0") return 1'b0;
    if (text == "1") return 1'b1;
    $fatal(1, "bit value %c", text);
  endfunction

  // system pins of the boundary file, in the order of its columns
  wire [19:0] pins_out = {irq, spi_miso, out_clk, out_valid, out_soft};

  task automatic drive_inputs(input string text);
    logic [22:0] value;
    for (int k = 0; k < 23; k++) value[k] = bit_of(text[k]);
    in_i = value[7:0];
    in_q = value[15:8];
    in_valid = value[16];
    in_clk = value[17];
    spi_sck = value[18];
    spi_cs_n = value[19];
    spi_mosi = value[20];
    test_mode = value[21];
    rst_n = value[22];
  endtask

  // one line per tck cycle: drive at 0 ns, tck falls at 25 ns, strobe at 70 ns, tck rises at 75 ns; the column
  // line of the boundary file names its format, which drives every system input and compares every output
  task automatic play_tap(input string path);
    int handle, fields, cycle, rst_value, trst_value, mode_value, tms_value, tdi_value;
    string text, expected, state, inputs, outputs;
    bit boundary;
    boundary = 1'b0;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %0s", path);
    while ($fgets(text, handle) > 0) begin
      if (text.len() < 2) continue;
      if (text[0] == "#") begin
        if (text.substr(0, 13) == "# cycle trst_n") begin
          boundary = 1'b1;
          stop_clock();
        end
        continue;
      end
      if (boundary) begin
        fields = $sscanf(text, "%d %d %d %d %s %s %s %s", cycle, trst_value, tms_value, tdi_value, expected,
                         inputs, outputs, state);
        if (fields != 8 || expected.len() != 1 || inputs.len() != 23 || outputs.len() != 20 || cycle != lines)
          $fatal(1, "%0s: cannot read line '%0s'", path, text);
        drive_inputs(inputs);
      end else begin
        fields = $sscanf(text, "%d %d %d %d %d %d %s %s", cycle, rst_value, trst_value, mode_value, tms_value,
                         tdi_value, expected, state);
        if (fields != 8 || expected.len() != 1 || cycle != lines) $fatal(1, "%0s: cannot read line '%0s'", path, text);
        rst_n = rst_value[0];
        test_mode = mode_value[0];
      end
      trst_n = trst_value[0];
      tms = tms_value[0];
      tdi = tdi_value[0];
      #25 tck = 1'b0;
      #45 void'(expect_bit("tap", cycle, 0, expected[0], tdo));
      if (boundary)
        for (int k = 0; k < 20; k++) void'(expect_bit("pin", cycle, k, outputs[k], pins_out[k]));
      #5 tck = 1'b1;
      #25;
      lines++;
    end
    $fclose(handle);
  endtask

  // one line per clk cycle: clk rises at 0 ns, drive at 3 ns, clk falls at 20 ns, strobe at 35 ns
  task automatic play_scan(input string path);
    int handle, fields, cycle, valid, line;
    string text, scan_in, expected;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %0s", path);
    line = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() < 2 || text[0] == "#") continue;
      fields = $sscanf(text, "%d %d %s %s", cycle, valid, scan_in, expected);
      if (fields != 4 || scan_in.len() != 16 || expected.len() != 16 || cycle != line)
        $fatal(1, "%0s: cannot read line '%0s'", path, text);
      in_clk = 1'b1;
      #3;
      in_valid = valid[0];
      for (int k = 0; k < 8; k++) begin
        in_i[k] = bit_of(scan_in[k]);
        in_q[k] = bit_of(scan_in[k + 8]);
      end
      #17 in_clk = 1'b0;
      #15;
      for (int k = 0; k < 16; k++)
        void'(expect_bit("scan", cycle, k, expected[k], out_soft[k]));
      #5;
      line++;
      lines++;
    end
    $fclose(handle);
  endtask

`ifdef DEPOSIT
  `include "capture_deposit.svh"

  // the same capture on a netlist without chains: every flop clocked once with its loaded value forced on
  // its data input, then one clk edge with the capture inputs, and the flops read
  task automatic deposit_capture(input string path);
    int handle;
    handle = $fopen(path, "w");
    if (handle == 0) $fatal(1, "cannot write %0s", path);
    force_flops();
    #1 clock_flops();
    #1 release_flops();
    #1;
    in_valid = 1'b0;
    in_i = CAPTURE_IN[7:0];
    in_q = CAPTURE_IN[15:8];
    #37 in_clk = 1'b1;
    #2 dump_flops(handle);
    $fclose(handle);
  endtask
`endif

  initial begin
    string path;
    int played;
    played = 0;
    if ($value$plusargs("tap=%s", path)) begin
      play_tap(path);
      played++;
    end
    stop_clock();
    if ($value$plusargs("scan=%s", path)) begin
      play_scan(path);
      played++;
    end
`ifdef DEPOSIT
    if ($value$plusargs("captured=%s", path)) begin
      deposit_capture(path);
      $display("CAPTURE WRITTEN %0s", path);
      $finish;
    end
`endif
    if (played == 0) $display("VECTORS FAIL: no vector file given");
    else if (misses == 0 && compares > 0) $display("VECTORS PASS: %0d lines, %0d compares", lines, compares);
    else $display("VECTORS FAIL: %0d misses in %0d compares over %0d lines", misses, compares, lines);
    $finish;
  end

endmodule
