// ------------------------------------------------------------------
// code_nco.sv
// Code NCO and chips of the four samples
// ------------------------------------------------------------------

module code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        advance,
  input  logic [15:0] shadow_delta,
  input  logic [31:0] shadow_fraction,
  input  logic [10:1] shadow_g1,
  input  logic [10:1] shadow_g2,
  input  logic [4:0]  shadow_prn,
  input  logic [10:1] noise_taps,
  output logic [3:1]  next_chip,
  output logic        prn_this,
  output logic        prn_next,
  output logic        noise_this,
  output logic        noise_next
);

  logic [15:0]      delta;
  logic [17:0]      delta_triple;
  logic [4:0]       prn;
  logic [31:0]      fraction;
  logic [10:1]      g1;
  logic [10:1]      g2;
  logic [10:1]      prn_taps;
  logic [2:1][10:1] g1_ahead;
  logic [2:1][10:1] g2_ahead;
  logic [33:0]      fraction_sum;
  logic             context_clock;
  logic             code_clock;

  // running context
  // The triple step is formed from the shadow in the marker cycle, which
  // keeps its adder out of the group loop.
  clock_gate context_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock or negedge rst_n) begin
    if (!rst_n) begin
      delta        <= '0;
      delta_triple <= '0;
      prn          <= '0;
    end else begin
      delta        <= shadow_delta;
      delta_triple <= 18'(signed'(shadow_delta)) + 18'(signed'({shadow_delta, 1'b0}));
      prn          <= shadow_prn;
    end
  end

  // PRN taps
  always_comb begin
    case (prn)
      5'd1:    prn_taps = 10'b0000100010;
      5'd2:    prn_taps = 10'b0001000100;
      5'd3:    prn_taps = 10'b0010001000;
      5'd4:    prn_taps = 10'b0100010000;
      5'd5:    prn_taps = 10'b0100000001;
      5'd6:    prn_taps = 10'b1000000010;
      5'd7:    prn_taps = 10'b0010000001;
      5'd8:    prn_taps = 10'b0100000010;
      5'd9:    prn_taps = 10'b1000000100;
      5'd10:   prn_taps = 10'b0000000110;
      5'd11:   prn_taps = 10'b0000001100;
      5'd12:   prn_taps = 10'b0000110000;
      5'd13:   prn_taps = 10'b0001100000;
      5'd14:   prn_taps = 10'b0011000000;
      5'd15:   prn_taps = 10'b0110000000;
      5'd16:   prn_taps = 10'b1100000000;
      5'd17:   prn_taps = 10'b0000001001;
      5'd18:   prn_taps = 10'b0000010010;
      5'd19:   prn_taps = 10'b0000100100;
      5'd20:   prn_taps = 10'b0001001000;
      5'd21:   prn_taps = 10'b0010010000;
      5'd22:   prn_taps = 10'b0100100000;
      5'd23:   prn_taps = 10'b0000000101;
      5'd24:   prn_taps = 10'b0000101000;
      5'd25:   prn_taps = 10'b0001010000;
      5'd26:   prn_taps = 10'b0010100000;
      5'd27:   prn_taps = 10'b0101000000;
      5'd28:   prn_taps = 10'b1010000000;
      5'd29:   prn_taps = 10'b0000100001;
      5'd30:   prn_taps = 10'b0001000010;
      5'd31:   prn_taps = 10'b0010000100;
      default: prn_taps = 10'b0100001000;
    endcase
  end

  // chip n and chip n+1
  gold_generator #(
    .STEPS (2)
  ) code_generator (
    .g1       (g1),
    .g2       (g2),
    .g1_ahead (g1_ahead),
    .g2_ahead (g2_ahead)
  );

  assign prn_this   = g1[10] ^ (^(g2 & prn_taps));
  assign prn_next   = g1_ahead[1][10] ^ (^(g2_ahead[1] & prn_taps));
  assign noise_this = g1[10] ^ (^(g2 & noise_taps));
  assign noise_next = g1_ahead[1][10] ^ (^(g2_ahead[1] & noise_taps));

  // code phase update
  // The top two bits of the sum give the chip carry (-1, 0 or +1), so the
  // generator moves 0, 1 or 2 chips a group.
  assign fraction_sum = {2'b00, fraction} + 34'(signed'({delta, 2'b00}));

  // carry of fraction + k * (2^30 + d)
  assign next_chip[1] = fraction > ~(32'h4000_0000 + 32'(signed'(delta)));
  assign next_chip[2] = fraction > ~(32'h8000_0000 + 32'(signed'({delta, 1'b0})));
  assign next_chip[3] = fraction > ~(32'hC000_0000 + 32'(signed'(delta_triple)));

  // The load in the marker cycle takes priority over the advance of the
  // previous service's last group, which is never used again.
  clock_gate code_gate (
    .clk         (clk),
    .enable      (advance | load),
    .test_enable (scan_en),
    .gated_clk   (code_clock)
  );

  always_ff @(posedge code_clock or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      g1       <= '1;
      g2       <= '1;
    end else if (load) begin
      fraction <= shadow_fraction;
      g1       <= shadow_g1;
      g2       <= shadow_g2;
    end else begin
      fraction <= fraction_sum[31:0];
      case (fraction_sum[33:32])
        2'b11: begin
          g1 <= g1;
          g2 <= g2;
        end
        2'b01: begin
          g1 <= g1_ahead[2];
          g2 <= g2_ahead[2];
        end
        default: begin
          g1 <= g1_ahead[1];
          g2 <= g2_ahead[1];
        end
      endcase
    end
  end

endmodule
