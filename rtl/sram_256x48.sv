// ------------------------------------------------------------------
// sram_256x48.sv
// LLR word memory with registered read data
// ------------------------------------------------------------------

module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic        read_pending;
  logic        sram_enable;
  logic        sram_clk;
  logic [47:0] macro_data;

  // Macro controls
  assign memory_enable = enable & ~test_mode;
  assign write_enable  = memory_enable & write;
  assign read_enable   = memory_enable & ~write;

  // Memory clock, for an access and for the capture after a read
  assign sram_enable = memory_enable | read_pending;

  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (sram_clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({48{1'b0}}),
    .A_BIST_BM   ({48{1'b0}})
  );

  // Read data register next to the macro
  logic capture_clk;

  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  clock_gate u_capture_gate (
    .clk         (sram_clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // SRAM gate checks
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && !scan_en && !sram_enable) begin
      if (memory_enable | u_capture_gate.enable) begin
        $error("SRAM gate: inner gates (macro, capture) enabled while the SRAM gate is off");
      end
      if (read_enable != read_pending) begin
        $error("SRAM gate: registers (read flag) would change while the SRAM gate is off");
      end
    end
  end
`endif

endmodule
