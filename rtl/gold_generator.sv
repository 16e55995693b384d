// ------------------------------------------------------------------
// gold_generator.sv
// C/A G1 and G2 states a few chips ahead
// ------------------------------------------------------------------

module gold_generator #(
  parameter int STEPS = 4
) (
  input  logic [10:1]            g1,
  input  logic [10:1]            g2,
  output logic [STEPS:1][10:1]   g1_ahead,
  output logic [STEPS:1][10:1]   g2_ahead
);

  logic [10:1] g1_state;
  logic [10:1] g2_state;

  // G1 = 1 + x^3 + x^10, G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10
  always_comb begin
    g1_state = g1;
    g2_state = g2;
    for (int step = 1; step <= STEPS; step++) begin
      g1_state = {g1_state[9:1], g1_state[3] ^ g1_state[10]};
      g2_state = {g2_state[9:1], ^(g2_state & 10'b1110100110)};
      g1_ahead[step] = g1_state;
      g2_ahead[step] = g2_state;
    end
  end

endmodule
