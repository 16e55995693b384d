// ------------------------------------------------------------------
// carrier_nco.sv
// Carrier NCO and table indices of a group
// ------------------------------------------------------------------

module carrier_nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            load,
  input  logic            advance,
  input  logic [25:0]     shadow_step,
  output logic [3:0][4:0] table_index
);

  logic [25:0] step;
  logic [31:0] step_wide;
  logic [31:0] phase;
  logic        context_clock;
  logic        phase_clock;

  // running step
  clock_gate context_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= shadow_step;
    end
  end

  assign step_wide = 32'(signed'(step));

  // sample phases
  // The phase register holds the phase of sample 1, so the four samples
  // lie at -1, 0, +1 and +2 steps from it and no triple step is needed.
  assign table_index[0] = 5'((phase - step_wide) >> 27);
  assign table_index[1] = phase[31:27];
  assign table_index[2] = 5'((phase + step_wide) >> 27);
  assign table_index[3] = 5'((phase + {step_wide[30:0], 1'b0}) >> 27);

  // phase update
  // The load in the marker cycle takes priority over the advance of the
  // previous service's last group, which is never used again.
  clock_gate phase_gate (
    .clk         (clk),
    .enable      (advance | load),
    .test_enable (scan_en),
    .gated_clk   (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load) begin
      phase <= 32'(signed'(shadow_step));
    end else begin
      phase <= phase + {step_wide[29:0], 2'b00};
    end
  end

endmodule
