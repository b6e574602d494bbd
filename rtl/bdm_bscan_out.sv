module bdm_bserial_out (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic drive,
  input  logic core_value,
  input  logic serial_in,
  output logic serial_out,
  output logic pin
);

  logic stage;
  logic held;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      stage <= 1'b0;
    end else if (capture) begin
      stage <= core_value;
    end else if (shift) begin
      stage <= serial_in;
    end
  end

  // update on the falling edge, so the pins change in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      held <= 1'b0;
    end else if (update) begin
      held <= stage;
    end
  end

  assign serial_out = stage;

  bdm_pad_mux u_mux (
    .core_value(core_value),
    .test_value(held),
    .select(drive),
    .pin(pin)
  );

endmodule
