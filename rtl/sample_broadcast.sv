// ------------------------------------------------------------------
// sample_broadcast.sv
// Pair registers driving the sample bundles east
// ------------------------------------------------------------------

module sample_broadcast #(
  parameter int LANES = 6,
  localparam int PAIRS = (LANES + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  group_valid,
  input  logic                  group_marker,
  input  logic                  group_close,
  input  logic [15:0]           group_data,
  input  logic [LANES-1:0]      lane_active,
  output logic [PAIRS-1:0]      pair_valid,
  output logic [PAIRS-1:0]      pair_marker,
  output logic [PAIRS-1:0]      pair_close,
  output logic [PAIRS-1:0][15:0] pair_data
);

  // lane activity per pair
  logic [2*PAIRS-1:0] active_padded;
  logic [PAIRS-1:0]   pair_active;

  assign active_padded = (2 * PAIRS)'(lane_active);

  for (genvar pair = 0; pair < PAIRS; pair++) begin : pairs
    logic [15:0] data;
    logic        data_clock;

    assign pair_active[pair] = active_padded[2*pair] | active_padded[2*pair+1];

    // epoch events
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid[pair]  <= 1'b0;
        pair_marker[pair] <= 1'b0;
        pair_close[pair]  <= 1'b0;
      end else begin
        pair_valid[pair]  <= group_valid;
        pair_marker[pair] <= group_marker;
        pair_close[pair]  <= group_close;
      end
    end

    // sample data
    clock_gate data_gate (
      .clk         (clk),
      .enable      (group_valid & pair_active[pair]),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= group_data;
      end
    end

    assign pair_data[pair] = data;
  end

endmodule
