// ------------------------------------------------------------------
// code_nco.sv
// Code NCO and chips of the four samples
// ------------------------------------------------------------------

module code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        advance,
  input  logic [15:0] shadow_delta,
  input  logic [17:0] shadow_delta_triple,
  input  logic [31:0] shadow_fraction,
  input  logic [10:1] shadow_g1,
  input  logic [10:1] shadow_g2,
  input  logic [10:1] shadow_prn_mask,
  input  logic [7:0]  noise_code,
  output logic [3:0]  prn_chips,
  output logic [3:0]  noise_chips
);

  logic [15:0]      delta;
  logic [17:0]      delta_triple;
  logic [10:1]      prn_mask;
  logic [10:1]      noise_mask;
  logic [31:0]      fraction;
  logic [10:1]      g1;
  logic [10:1]      g2;
  logic [15:0]      delta_now;
  logic [17:0]      delta_triple_now;
  logic [10:1]      prn_mask_now;
  logic [10:1]      noise_mask_now;
  logic [10:1]      noise_taps;
  logic [31:0]      fraction_now;
  logic [10:1]      g1_now;
  logic [10:1]      g2_now;
  logic [2:1][10:1] g1_ahead;
  logic [2:1][10:1] g2_ahead;
  logic [3:0][31:0] code_offset;
  logic [3:0]       next_chip;
  logic [33:0]      fraction_sum;
  logic             prn_this;
  logic             prn_next;
  logic             noise_this;
  logic             noise_next;
  logic             context_clock;
  logic             code_clock;

  // G2 stage selected by a noise-code tap
  function automatic logic [10:1] tap_stage(input logic [3:0] tap);
    if (tap >= 4'd1 && tap <= 4'd10) begin
      return 10'(1) << (tap - 4'd1);
    end
    return 10'(1);
  endfunction

  // Equal taps cancel, which leaves the G1 sequence as the code.
  assign noise_taps = tap_stage(noise_code[3:0]) ^ tap_stage(noise_code[7:4]);

  // running context
  clock_gate context_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock or negedge rst_n) begin
    if (!rst_n) begin
      delta        <= '0;
      delta_triple <= '0;
      prn_mask     <= '0;
      noise_mask   <= '0;
    end else begin
      delta        <= shadow_delta;
      delta_triple <= shadow_delta_triple;
      prn_mask     <= shadow_prn_mask;
      noise_mask   <= noise_taps;
    end
  end

  // The first group of a service reads the shadow context directly,
  // because the running context is loaded only at the end of that cycle.
  assign delta_now        = start ? shadow_delta : delta;
  assign delta_triple_now = start ? shadow_delta_triple : delta_triple;
  assign prn_mask_now     = start ? shadow_prn_mask : prn_mask;
  assign noise_mask_now   = start ? noise_taps : noise_mask;
  assign fraction_now     = start ? shadow_fraction : fraction;
  assign g1_now           = start ? shadow_g1 : g1;
  assign g2_now           = start ? shadow_g2 : g2;

  // chip n and chip n+1
  gold_generator #(
    .STEPS (2)
  ) code_generator (
    .g1       (g1_now),
    .g2       (g2_now),
    .g1_ahead (g1_ahead),
    .g2_ahead (g2_ahead)
  );

  assign prn_this   = g1_now[10] ^ (^(g2_now & prn_mask_now));
  assign prn_next   = g1_ahead[1][10] ^ (^(g2_ahead[1] & prn_mask_now));
  assign noise_this = g1_now[10] ^ (^(g2_now & noise_mask_now));
  assign noise_next = g1_ahead[1][10] ^ (^(g2_ahead[1] & noise_mask_now));

  // chip offsets k * (2^30 + d)
  assign code_offset[0] = '0;
  assign code_offset[1] = 32'h4000_0000 + 32'(signed'(delta_now));
  assign code_offset[2] = 32'h8000_0000 + 32'(signed'({delta_now, 1'b0}));
  assign code_offset[3] = 32'hC000_0000 + 32'(signed'(delta_triple_now));

  // carry of fraction + offset
  for (genvar k = 0; k < 4; k++) begin : samples
    assign next_chip[k]   = fraction_now > ~code_offset[k];
    assign prn_chips[k]   = next_chip[k] ? prn_next : prn_this;
    assign noise_chips[k] = next_chip[k] ? noise_next : noise_this;
  end

  // code phase update
  // The top two bits of the sum give the chip carry (-1, 0 or +1), so the
  // generator moves 0, 1 or 2 chips a group.
  assign fraction_sum = {2'b00, fraction_now} + 34'(signed'({delta_now, 2'b00}));

  clock_gate code_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (code_clock)
  );

  always_ff @(posedge code_clock or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      g1       <= '1;
      g2       <= '1;
    end else begin
      fraction <= fraction_sum[31:0];
      case (fraction_sum[33:32])
        2'b11: begin
          g1 <= g1_now;
          g2 <= g2_now;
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
