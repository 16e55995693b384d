// ------------------------------------------------------------------
// sample_port.sv
// West sample registers and epoch length check
// ------------------------------------------------------------------

module sample_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  input  logic [15:0] smp_data,
  input  logic        any_active,
  output logic        group_valid,
  output logic        group_marker,
  output logic        group_close,
  output logic [15:0] group_data,
  output logic        epoch_cut,
  output logic        group_dropped
);

  localparam logic [9:0] LAST_GROUP = 10'd1022;

  logic       epoch_open;
  logic [9:0] group_count;
  logic       marker;
  logic       member;
  logic       close;
  logic       count_clock;
  logic       data_clock;

  // group classification
  assign marker = smp_valid & smp_epoch;
  assign member = smp_valid & ~smp_epoch & epoch_open;
  assign close  = member & (group_count == LAST_GROUP);

  // epoch events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid   <= 1'b0;
      group_marker  <= 1'b0;
      group_close   <= 1'b0;
      epoch_cut     <= 1'b0;
      group_dropped <= 1'b0;
    end else begin
      group_valid   <= marker | member;
      group_marker  <= marker;
      group_close   <= close;
      epoch_cut     <= marker & epoch_open;
      group_dropped <= smp_valid & ~smp_epoch & ~epoch_open;
    end
  end

  // group counter
  clock_gate count_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      epoch_open  <= 1'b0;
      group_count <= '0;
    end else if (marker) begin
      epoch_open  <= 1'b1;
      group_count <= 10'd1;
    end else if (member) begin
      epoch_open  <= ~close;
      group_count <= group_count + 10'd1;
    end
  end

  // sample data
  clock_gate data_gate (
    .clk         (clk),
    .enable      (smp_valid & any_active),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_data <= '0;
    end else begin
      group_data <= smp_data;
    end
  end

endmodule
