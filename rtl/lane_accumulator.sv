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
  input  logic [6:0]  in_phase_sum,
  input  logic [6:0]  quadrature_sum,
  output logic [23:0] in_phase,
  output logic [23:0] quadrature
);

  logic [23:0] in_phase_base;
  logic [23:0] quadrature_base;
  logic        sum_clock;

  assign in_phase_base   = restart ? '0 : in_phase;
  assign quadrature_base = restart ? '0 : quadrature;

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
      in_phase   <= in_phase_base + 24'(signed'(in_phase_sum));
      quadrature <= quadrature_base + 24'(signed'(quadrature_sum));
    end
  end

endmodule
