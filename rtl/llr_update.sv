// ------------------------------------------------------------------
// llr_update.sv
// Gain products, LLR sum, thresholds and verdict word
// ------------------------------------------------------------------

module llr_update #(
  parameter int INDEX_WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   power_valid,
  input  logic [INDEX_WIDTH-1:0] power_lane,
  input  logic [31:0]            prompt_power,
  input  logic [15:0]            gain_k1,
  input  logic                   prefetch_valid,
  input  logic [15:0]            gain_k2,
  input  logic [31:0]            floor_read,
  input  logic [47:0]            word_read,
  output logic                   product_valid,
  output logic [INDEX_WIDTH-1:0] product_lane,
  input  logic signed [49:0]     product_y,
  output logic                   sum_valid,
  output logic [INDEX_WIDTH-1:0] sum_lane,
  input  logic [15:0]            sum_count,
  input  logic [11:0]            sum_tag,
  input  logic [31:0]            upper,
  input  logic [31:0]            lower,
  input  logic [15:0]            dwell,
  output logic                   verdict_valid,
  output logic                   verdict_end,
  output logic [INDEX_WIDTH-1:0] verdict_lane,
  output logic [63:0]            verdict_data,
  output logic                   prefetch_done,
  output logic signed [49:0]     prefetch_y,
  output logic [15:0]            prefetch_count
);

  localparam logic [1:0] OUTCOME_NONE   = 2'd0;
  localparam logic [1:0] OUTCOME_ACCEPT = 2'd1;
  localparam logic [1:0] OUTCOME_REJECT = 2'd2;
  localparam logic [1:0] OUTCOME_DWELL  = 2'd3;

  // ----------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------

  // The multipliers serve K1 * P while results are processed and
  // K2 * N while the next epoch is prefetched. The two never overlap.
  logic        product_clk;
  logic [15:0] multiplier_gain;
  logic [31:0] multiplier_operand;
  logic [31:0] partial_low;
  logic [31:0] partial_high;
  logic [47:0] prefetch_word;

  assign multiplier_gain    = prefetch_valid ? gain_k2 : gain_k1;
  assign multiplier_operand = prefetch_valid ? floor_read : prompt_power;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (power_valid | prefetch_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_lane <= '0;
      partial_low  <= '0;
      partial_high <= '0;
    end else begin
      product_lane <= power_lane;
      partial_low  <= multiplier_gain * multiplier_operand[15:0];
      partial_high <= multiplier_gain * multiplier_operand[31:16];
    end
  end

  logic prefetch_clk;

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_valid),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_word <= '0;
    end else begin
      prefetch_word <= word_read;
    end
  end

  // ----------------------------------------------------------------
  // Y at prefetch and LLR sum
  // ----------------------------------------------------------------

  // One adder forms Y = (LLR << 8) - K2 * N in a prefetch cycle and
  // Y + K1 * P in a product cycle, which never meet.
  logic signed [49:0] product_high;
  logic signed [49:0] product_low;
  logic signed [49:0] product_term;
  logic signed [49:0] stored_llr;
  logic signed [49:0] sum_base;
  logic signed [49:0] sum_addend;
  logic signed [49:0] sum_total;

  assign product_high = signed'({2'b00, partial_high, 16'h0000});
  assign product_low  = signed'({18'h00000, partial_low});
  assign product_term = product_high + product_low;
  assign stored_llr   = signed'({{10{prefetch_word[31]}}, prefetch_word[31:0], 8'h00});
  assign sum_base     = prefetch_done ? stored_llr : product_y;
  assign sum_addend   = prefetch_done ? ~product_term : product_term;
  assign sum_total    = sum_base + sum_addend + 50'(prefetch_done);

  assign prefetch_y     = sum_total;
  assign prefetch_count = prefetch_word[47:32];

  logic               sum_clk;
  logic signed [41:0] sum_shifted;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_lane    <= '0;
      sum_shifted <= '0;
    end else begin
      sum_lane    <= product_lane;
      sum_shifted <= 42'(sum_total >>> 8);
    end
  end

  // ----------------------------------------------------------------
  // Saturation and compares
  // ----------------------------------------------------------------

  logic signed [31:0] llr_next;
  logic [15:0]        count_next;
  logic [1:0]         outcome;

  assign count_next  = sum_count + 16'd1;

  always_comb begin
    if (sum_shifted > 42'sh0007FFFFFFF) begin
      llr_next = 32'sh7FFFFFFF;
    end else if (sum_shifted < -42'sh00080000000) begin
      llr_next = 32'sh80000000;
    end else begin
      llr_next = sum_shifted[31:0];
    end
  end

  always_comb begin
    if (llr_next >= signed'(upper)) begin
      outcome = OUTCOME_ACCEPT;
    end else if (llr_next <= signed'(lower)) begin
      outcome = OUTCOME_REJECT;
    end else if (count_next >= dwell) begin
      outcome = OUTCOME_DWELL;
    end else begin
      outcome = OUTCOME_NONE;
    end
  end

  // ----------------------------------------------------------------
  // Verdict register
  // ----------------------------------------------------------------

  logic        verdict_clk;
  logic [11:0] verdict_tag;
  logic [1:0]  verdict_outcome;
  logic [47:0] verdict_word;

  clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_end     <= 1'b0;
      verdict_lane    <= '0;
      verdict_tag     <= '0;
      verdict_outcome <= '0;
      verdict_word    <= '0;
    end else begin
      verdict_end     <= (outcome != OUTCOME_NONE);
      verdict_lane    <= sum_lane;
      verdict_tag     <= sum_tag;
      verdict_outcome <= outcome;
      verdict_word    <= {count_next, llr_next};
    end
  end

  assign verdict_data = {verdict_tag, verdict_outcome, 2'b00, verdict_word};

  // ----------------------------------------------------------------
  // Stage valid bits
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      verdict_valid <= 1'b0;
      prefetch_done <= 1'b0;
    end else begin
      product_valid <= power_valid;
      sum_valid     <= product_valid;
      verdict_valid <= sum_valid;
      prefetch_done <= prefetch_valid;
    end
  end

endmodule
