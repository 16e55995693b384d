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
  output logic [27:0] step_triple,
  output logic [15:0] delta,
  output logic [17:0] delta_triple,
  output logic [31:0] start_fraction,
  output logic [10:1] g1,
  output logic [10:1] g2,
  output logic [10:1] prn_mask
);

  logic              accept;
  logic              slewing;
  logic [9:0]        remaining;
  logic [4:1][10:1]  g1_ahead;
  logic [4:1][10:1]  g2_ahead;
  logic [10:1]       taps;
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

  // PRN taps
  always_comb begin
    case (prn)
      5'd1:    taps = 10'b0000100010;
      5'd2:    taps = 10'b0001000100;
      5'd3:    taps = 10'b0010001000;
      5'd4:    taps = 10'b0100010000;
      5'd5:    taps = 10'b0100000001;
      5'd6:    taps = 10'b1000000010;
      5'd7:    taps = 10'b0010000001;
      5'd8:    taps = 10'b0100000010;
      5'd9:    taps = 10'b1000000100;
      5'd10:   taps = 10'b0000000110;
      5'd11:   taps = 10'b0000001100;
      5'd12:   taps = 10'b0000110000;
      5'd13:   taps = 10'b0001100000;
      5'd14:   taps = 10'b0011000000;
      5'd15:   taps = 10'b0110000000;
      5'd16:   taps = 10'b1100000000;
      5'd17:   taps = 10'b0000001001;
      5'd18:   taps = 10'b0000010010;
      5'd19:   taps = 10'b0000100100;
      5'd20:   taps = 10'b0001001000;
      5'd21:   taps = 10'b0010010000;
      5'd22:   taps = 10'b0100100000;
      5'd23:   taps = 10'b0000000101;
      5'd24:   taps = 10'b0000101000;
      5'd25:   taps = 10'b0001010000;
      5'd26:   taps = 10'b0010100000;
      5'd27:   taps = 10'b0101000000;
      5'd28:   taps = 10'b1010000000;
      5'd29:   taps = 10'b0000100001;
      5'd30:   taps = 10'b0001000010;
      5'd31:   taps = 10'b0010000100;
      default: taps = 10'b0100001000;
    endcase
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
      prn_mask       <= '0;
    end else begin
      step           <= carrier_step[25:0];
      delta          <= code_delta[15:0];
      start_fraction <= fraction;
      prn_mask       <= taps;
    end
  end

  // code slew
  // The triple steps are formed in every slew cycle. The one formed in the
  // load cycle uses the old steps, and the first slew cycle corrects it.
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
      remaining    <= '0;
      g1           <= '1;
      g2           <= '1;
      step_triple  <= '0;
      delta_triple <= '0;
    end else begin
      step_triple  <= 28'(signed'(step)) + 28'(signed'({step, 1'b0}));
      delta_triple <= 18'(signed'(delta)) + 18'(signed'({delta, 1'b0}));
      if (accept) begin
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
  end

endmodule
