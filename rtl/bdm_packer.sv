module bdm_packer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        func_hold,
  // a pair's second lane delivers with its first, so only the first lane's flag is used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0] soft_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0][7:0] soft_byte,
  output logic [15:0] out_soft,
  output logic        out_valid,
  output logic        packer_busy
);

  // lanes 2p and 2p + 1 deliver a word together, and each pair one cycle after the one before
  localparam int PAIRS = LANES / 2;

  logic [PAIRS-1:0] pair_valid;
  logic [15:0]      pair_word [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign pair_valid[p] = soft_valid[2 * p];
    assign pair_word[p] = {soft_byte[2 * p + 1], soft_byte[2 * p]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (func_hold) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |pair_valid;
    end
  end

  // the word is held between bursts to keep the east pads quiet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_soft <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (pair_valid[p]) begin
          out_soft <= pair_word[p];
        end
      end
    end
  end

  assign packer_busy = |pair_valid || out_valid;

endmodule
