// ------------------------------------------------------------------
// clock_mux.sv
// Test clock select for the ring domain
// ------------------------------------------------------------------

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic muxed_clk
);

  // A plain mux cell is glitch free here because test_mode is static
  sg13g2_mux2_1 u_cell (
    .X  (muxed_clk),
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode)
  );

endmodule
