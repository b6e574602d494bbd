module bdm_pad_mux (
  input  logic core_value,
  input  logic test_value,
  input  logic select,
  output logic pin
);

  // one kit cell, so that the flow can place it at the pad and the forwarded clock passes one known arc
  sg13g2_mux2_2 u_cell (
    .A0(core_value),
    .A1(test_value),
    .S(select),
    .X(pin)
  );

endmodule
