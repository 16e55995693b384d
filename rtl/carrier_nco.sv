// ------------------------------------------------------------------
// carrier_nco.sv
// Carrier NCO and table indices of a group
// ------------------------------------------------------------------

module carrier_nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  input  logic            advance,
  input  logic [25:0]     shadow_step,
  input  logic [27:0]     shadow_step_triple,
  output logic [3:0][4:0] table_index
);

  logic [25:0]       step;
  logic [27:0]       step_triple;
  logic [25:0]       step_now;
  logic [27:0]       step_triple_now;
  logic [31:0]       phase;
  logic [31:0]       phase_now;
  logic [3:0][31:0]  sample_offset;
  logic              context_clock;
  logic              phase_clock;

  // running steps
  clock_gate context_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock or negedge rst_n) begin
    if (!rst_n) begin
      step        <= '0;
      step_triple <= '0;
    end else begin
      step        <= shadow_step;
      step_triple <= shadow_step_triple;
    end
  end

  // The first group of a service reads the shadow context directly,
  // because the running steps are loaded only at the end of that cycle.
  assign step_now        = start ? shadow_step : step;
  assign step_triple_now = start ? shadow_step_triple : step_triple;
  assign phase_now       = start ? '0 : phase;

  // sample phases
  assign sample_offset[0] = '0;
  assign sample_offset[1] = 32'(signed'(step_now));
  assign sample_offset[2] = 32'(signed'({step_now, 1'b0}));
  assign sample_offset[3] = 32'(signed'(step_triple_now));

  for (genvar k = 0; k < 4; k++) begin : samples
    assign table_index[k] = 5'((phase_now + sample_offset[k]) >> 27);
  end

  // phase update
  clock_gate phase_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_now + 32'(signed'({step_now, 2'b00}));
    end
  end

endmodule
