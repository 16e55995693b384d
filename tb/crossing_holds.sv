// ------------------------------------------------------------------
// crossing_holds.sv
// Data registers of the clock crossings held while the other side
// can take them
// ------------------------------------------------------------------

// ==================================================================
// Hold check
// ==================================================================

// The data register of a crossing must not change while the side that
// takes it can see the request (or, for an answer, the acknowledge)
// and has not yet taken it (Block Specification, section 9.2). The
// window is formed from the taking side's synchronizer stages and its
// own handshake state, so it holds across a reset of the sending side,
// whose own state no longer shows that a word is in flight.
module crossing_hold #(
  parameter string CROSSING = "crossing",
  parameter int    WIDTH    = 1
) (
  input logic             take_clk,
  input logic             take_rst_n,
  input logic             scan_en,
  input logic             window,
  input logic [WIDTH-1:0] data
);

  logic reset_seen;

  // Nothing is judged before the taking side's first reset has acted,
  // because the design may start from any state.
  initial reset_seen = 1'b0;

  always @(posedge take_clk) begin
    if (!take_rst_n) reset_seen <= 1'b1;
  end

  // The data register changes only at an edge of the sending clock,
  // and the window is read in the same time step, after the change.
  always @(data) begin
    if (reset_seen && !scan_en && window) begin
      $error("crossing hold: %s data changed while the other side could take it at %0t (%m)",
             CROSSING, $time);
    end
  end

endmodule

// ==================================================================
// Status snapshot, compute to ring
// ==================================================================

bind status_snapshot crossing_hold #(
  .CROSSING ("status snapshot"),
  .WIDTH    ($bits(held_data))
) u_held_check (
  .take_clk   (ring_clk),
  .take_rst_n (ring_rst_n),
  .scan_en    (scan_en),
  .window     ((u_request_sync.first_stage | request_ring) & !acknowledge),
  .data       (held_data)
);

// ==================================================================
// Configuration transfer, ring to compute
// ==================================================================

bind config_transfer crossing_hold #(
  .CROSSING ("configuration transfer"),
  .WIDTH    ($bits(held_data))
) u_held_check (
  .take_clk   (clk),
  .take_rst_n (rst_n),
  .scan_en    (scan_en),
  .window     ((u_request_sync.first_stage | request_compute) & !acknowledge),
  .data       (held_data)
);

// ==================================================================
// Memory access crossing: the access, ring to compute, and its
// answer, compute to ring
// ==================================================================

bind memory_access_crossing crossing_hold #(
  .CROSSING ("memory access"),
  .WIDTH    ($bits(access_data))
) u_access_check (
  .take_clk   (clk),
  .take_rst_n (rst_n),
  .scan_en    (scan_en),
  .window     ((u_request_sync.first_stage | request_compute) & !acknowledge & !mem_request),
  .data       (access_data)
);

bind memory_access_crossing crossing_hold #(
  .CROSSING ("memory answer"),
  .WIDTH    ($bits(result_data))
) u_result_check (
  .take_clk   (ring_clk),
  .take_rst_n (ring_rst_n),
  .scan_en    (scan_en),
  .window     ((u_acknowledge_sync.first_stage | acknowledge_ring) & (ring_state == RING_REQUEST)),
  .data       (result_data)
);
