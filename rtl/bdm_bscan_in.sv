module bdm_bserial_in (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic pin,
  input  logic serial_in,
  output logic serial_out
);

  logic stage;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      stage <= 1'b0;
    end else if (capture) begin
      stage <= pin;
    end else if (shift) begin
      stage <= serial_in;
    end
  end

  assign serial_out = stage;

endmodule
