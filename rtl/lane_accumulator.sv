// ------------------------------------------------------------------
// lane_accumulator.sv
// Accumulator pair of a lane
// ------------------------------------------------------------------

module lane_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accumulate,
  input  logic        restart,
  input  logic        negate,
  input  logic [6:0]  in_phase_sum,
  input  logic [6:0]  quadrature_sum,
  output logic [16:0] in_phase,
  output logic [16:0] quadrature
);

  logic [16:0] in_phase_base;
  logic [16:0] quadrature_base;
  logic [16:0] in_phase_term;
  logic [16:0] quadrature_term;
  logic        sum_clock;

  // An epoch adds at most 1,023 group sums of at most 48 in magnitude, so
  // each 24-bit sum lies within 17 bits and only those bits are stored.
  assign in_phase_base   = restart ? '0 : in_phase;
  assign quadrature_base = restart ? '0 : quadrature;

  // The group sums arrive with the sign of their first chip apart, and a
  // negated sum is added as its complement plus one.
  assign in_phase_term   = 17'(signed'(in_phase_sum ^ {7{negate}}));
  assign quadrature_term = 17'(signed'(quadrature_sum ^ {7{negate}}));

  clock_gate sum_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_phase   <= '0;
      quadrature <= '0;
    end else begin
      in_phase   <= in_phase_base + in_phase_term + 17'(negate);
      quadrature <= quadrature_base + quadrature_term + 17'(negate);
    end
  end

endmodule
