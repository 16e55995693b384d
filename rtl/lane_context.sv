// ------------------------------------------------------------------
// lane_context.sv
// Shadow context of a lane with its code slew
// ------------------------------------------------------------------

module lane_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        discard,
  // The steps arrive sign-extended from a 26-bit and a 16-bit range, so
  // the upper copies of the sign are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] carrier_step,
  input  logic [31:0] code_delta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  chip,
  input  logic [31:0] fraction,
  input  logic [4:0]  prn,
  output logic        loaded,
  output logic        ready,
  output logic [25:0] step,
  output logic [15:0] delta,
  output logic [31:0] start_fraction,
  output logic [10:1] g1,
  output logic [10:1] g2,
  output logic [4:0]  prn_number
);

  logic              accept;
  logic              slewing;
  logic [9:0]        remaining;
  logic [4:1][10:1]  g1_ahead;
  logic [4:1][10:1]  g2_ahead;
  logic              data_clock;
  logic              slew_clock;

  assign loaded = slewing | ready;

  // A load in the cycle of a marker is dropped with the rest of the
  // shadow, and leaves the context words alone for the marker group.
  assign accept = load & ~discard;

  // state
  // A marker drops the shadow whether or not the lane takes it, because
  // the context was built for the epoch that the marker starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slewing <= 1'b0;
      ready   <= 1'b0;
    end else if (discard) begin
      slewing <= 1'b0;
      ready   <= 1'b0;
    end else if (accept) begin
      slewing <= 1'b1;
      ready   <= 1'b0;
    end else if (slewing && remaining <= 10'd4) begin
      slewing <= 1'b0;
      ready   <= 1'b1;
    end
  end

  // context words
  clock_gate data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      step           <= '0;
      delta          <= '0;
      start_fraction <= '0;
      prn_number     <= '0;
    end else begin
      step           <= carrier_step[25:0];
      delta          <= code_delta[15:0];
      start_fraction <= fraction;
      prn_number     <= prn;
    end
  end

  // code slew
  gold_generator #(
    .STEPS (4)
  ) slew_generator (
    .g1       (g1),
    .g2       (g2),
    .g1_ahead (g1_ahead),
    .g2_ahead (g2_ahead)
  );

  clock_gate slew_gate (
    .clk         (clk),
    .enable      (accept | slewing),
    .test_enable (scan_en),
    .gated_clk   (slew_clock)
  );

  always_ff @(posedge slew_clock or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      g1        <= '1;
      g2        <= '1;
    end else if (accept) begin
      remaining <= chip;
      g1        <= '1;
      g2        <= '1;
    end else if (remaining >= 10'd4) begin
      remaining <= remaining - 10'd4;
      g1        <= g1_ahead[4];
      g2        <= g2_ahead[4];
    end else begin
      remaining <= '0;
      case (remaining[1:0])
        2'd1: begin
          g1 <= g1_ahead[1];
          g2 <= g2_ahead[1];
        end
        2'd2: begin
          g1 <= g1_ahead[2];
          g2 <= g2_ahead[2];
        end
        2'd3: begin
          g1 <= g1_ahead[3];
          g2 <= g2_ahead[3];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
