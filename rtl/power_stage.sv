// ------------------------------------------------------------------
// power_stage.sv
// Accumulator scaling and prompt and noise power
// ------------------------------------------------------------------

module power_stage #(
  parameter int INDEX_WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   admit,
  input  logic [INDEX_WIDTH-1:0] admit_lane,
  input  logic [3:0]             shift,
  input  logic [95:0]            chain_data,
  output logic                   operand_valid,
  output logic                   power_valid,
  output logic [INDEX_WIDTH-1:0] power_lane,
  output logic [31:0]            prompt_power,
  output logic [31:0]            noise_power
);

  // Every admitted accumulator lies within 17 bits, so only an
  // unshifted value can saturate.
  function automatic logic signed [15:0] scale(
    input logic signed [23:0] accumulator,
    input logic [3:0]         amount
  );
    logic signed [16:0] bounded;
    logic signed [16:0] shifted;
    bounded = accumulator[16:0];
    shifted = bounded >>> amount;
    if ((amount != 4'd0) || (accumulator[16] == accumulator[15])) begin
      scale = shifted[15:0];
    end else if (accumulator[16]) begin
      scale = 16'sh8000;
    end else begin
      scale = 16'sh7FFF;
    end
  endfunction

  // ----------------------------------------------------------------
  // Shift and saturation
  // ----------------------------------------------------------------

  logic                   operand_clk;
  logic [INDEX_WIDTH-1:0] operand_lane;
  logic signed [15:0]     prompt_i;
  logic signed [15:0]     prompt_q;
  logic signed [15:0]     noise_i;
  logic signed [15:0]     noise_q;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_lane <= '0;
      prompt_i     <= '0;
      prompt_q     <= '0;
      noise_i      <= '0;
      noise_q      <= '0;
    end else begin
      operand_lane <= admit_lane;
      prompt_i     <= scale(chain_data[95:72], shift);
      prompt_q     <= scale(chain_data[71:48], shift);
      noise_i      <= scale(chain_data[47:24], shift);
      noise_q      <= scale(chain_data[23:0], shift);
    end
  end

  // ----------------------------------------------------------------
  // Squares and sums
  // ----------------------------------------------------------------

  logic               power_clk;
  logic signed [31:0] square_prompt_i;
  logic signed [31:0] square_prompt_q;
  logic signed [31:0] square_noise_i;
  logic signed [31:0] square_noise_q;

  assign square_prompt_i = prompt_i * prompt_i;
  assign square_prompt_q = prompt_q * prompt_q;
  assign square_noise_i  = noise_i * noise_i;
  assign square_noise_q  = noise_q * noise_q;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_lane   <= '0;
      prompt_power <= '0;
      noise_power  <= '0;
    end else begin
      power_lane   <= operand_lane;
      prompt_power <= unsigned'(square_prompt_i) + unsigned'(square_prompt_q);
      noise_power  <= unsigned'(square_noise_i) + unsigned'(square_noise_q);
    end
  end

  // ----------------------------------------------------------------
  // Stage valid bits
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      power_valid   <= 1'b0;
    end else begin
      operand_valid <= admit;
      power_valid   <= operand_valid;
    end
  end

endmodule
