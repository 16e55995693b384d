// ------------------------------------------------------------------
// reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  // The stages hold a one while in reset. The output then falls even
  // where a simulator starts every register at zero.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Scan controls the reset straight from the pin
  sg13g2_mux2_1 u_bypass (
    .X  (rst_n_out),
    .A0 (!second_stage),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
