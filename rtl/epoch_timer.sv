// ------------------------------------------------------------------
// epoch_timer.sv
// Epoch events, stream epoch count and lane start mask
// ------------------------------------------------------------------

module epoch_timer #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             group_valid,
  input  logic             group_marker,
  input  logic             group_close,
  input  logic             sample_epoch_cut,
  input  logic             config_restart,
  input  logic [7:0]       cfg_noise_code,
  input  logic [LANES-1:0] shadow_ready,
  input  logic [LANES-1:0] ctx_load,
  output logic             epoch_marker,
  output logic             epoch_close,
  output logic             epoch_cut,
  output logic             epoch_void,
  output logic [10:0]      marker_cycle,
  output logic [15:0]      epoch_number,
  output logic [7:0]       noise_code,
  output logic [LANES-1:0] start_mask
);

  localparam logic [10:0] CYCLE_LIMIT   = 11'd2047;
  localparam logic [10:0] CONTEXT_CYCLE = 11'd800;

  assign epoch_marker = group_valid & group_marker;
  assign epoch_close  = group_valid & group_close;
  assign epoch_cut    = epoch_marker & sample_epoch_cut;

  // ----------------------------------------------------------------
  // Cycle count since the marker
  // ----------------------------------------------------------------

  // Start saturated to keep the selection from running before the
  // first marker.
  logic [10:0] cycle_count;
  logic        cycle_enable;
  logic        cycle_clk;

  assign cycle_enable = epoch_marker | (cycle_count != CYCLE_LIMIT);
  assign marker_cycle = epoch_marker ? 11'd1 : cycle_count;

  clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (cycle_enable),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= CYCLE_LIMIT;
    end else if (epoch_marker) begin
      cycle_count <= 11'd2;
    end else begin
      cycle_count <= cycle_count + 11'd1;
    end
  end

  // ----------------------------------------------------------------
  // Stream epoch number and restart
  // ----------------------------------------------------------------

  logic             restart_pending;
  logic             marker_seen;
  logic [LANES-1:0] context_given;

  assign epoch_void = epoch_marker & restart_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= config_restart | (restart_pending & !epoch_marker);
    end
  end

  // Marker register group
  logic marker_clk;

  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (epoch_marker),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen  <= 1'b0;
      epoch_number <= 16'd0;
      noise_code   <= 8'h53;
      start_mask   <= '0;
    end else begin
      marker_seen  <= 1'b1;
      epoch_number <= (restart_pending || !marker_seen) ? 16'd0 : epoch_number + 16'd1;
      noise_code   <= cfg_noise_code;
      start_mask   <= (sample_epoch_cut && (cycle_count <= CONTEXT_CYCLE)) ? '0 : shadow_ready & context_given;
    end
  end

  // ----------------------------------------------------------------
  // Contexts given for the coming epoch
  // ----------------------------------------------------------------

  logic             given_enable;
  logic             given_clk;

  assign given_enable = epoch_marker | (|ctx_load);

  clock_gate u_given_gate (
    .clk         (clk),
    .enable      (given_enable),
    .test_enable (scan_en),
    .gated_clk   (given_clk)
  );

  always_ff @(posedge given_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_given <= '0;
    end else if (epoch_marker) begin
      context_given <= '0;
    end else begin
      context_given <= context_given | ctx_load;
    end
  end

endmodule
