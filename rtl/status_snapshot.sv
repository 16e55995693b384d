// ------------------------------------------------------------------
// status_snapshot.sv
// Status handshake from the compute to the ring clock
// ------------------------------------------------------------------

module status_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        compute_settled,
  input  logic        init_busy,
  input  logic        pipeline_idle,
  input  logic        halted,
  input  logic [3:0]  running_count,
  input  logic [15:0] epoch_number,
  input  logic [31:0] void_count,
  input  logic [31:0] drop_count,
  input  logic [9:0]  active_count,
  output logic [31:0] ring_status_word,
  output logic [31:0] ring_void_count,
  output logic [31:0] ring_drop_count,
  output logic [9:0]  ring_active_count
);

  typedef struct packed {
    logic [31:0] status_word;
    logic [31:0] void_count;
    logic [31:0] drop_count;
    logic [9:0]  active_count;
  } status_word_t;

  status_word_t held_data;
  logic         request;
  logic         acknowledge;

  // ----------------------------------------------------------------
  // Compute side
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_LOADED,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  send_state_t send_state;
  logic        acknowledge_compute;
  logic        send_start;

  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_compute)
  );

  // No snapshot starts until the ring side can no longer be taking one
  // from before a compute reset.
  assign send_start = (send_state == SEND_IDLE) & !acknowledge_compute & compute_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      request    <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (send_start) begin
            send_state <= SEND_LOADED;
          end
        end
        SEND_LOADED: begin
          send_state <= SEND_REQUEST;
          request    <= 1'b1;
        end
        SEND_REQUEST: begin
          if (acknowledge_compute) begin
            send_state <= SEND_RELEASE;
            request    <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_compute) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // Held data has no reset and is loaded only when a snapshot starts,
  // so a compute reset never changes it while the ring side may be
  // sampling it.
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (send_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data.status_word  <= {epoch_number, 4'd0, running_count, 5'd0, halted, pipeline_idle, init_busy};
    held_data.void_count   <= void_count;
    held_data.drop_count   <= drop_count;
    held_data.active_count <= active_count;
  end

  // ----------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------

  logic request_ring;
  logic capture;
  logic capture_clk;

  sync_bit u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (request),
    .data_out (request_ring)
  );

  assign capture = request_ring & !acknowledge;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_ring;
    end
  end

  clock_gate u_capture_gate (
    .clk         (ring_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status_word  <= '0;
      ring_void_count   <= '0;
      ring_drop_count   <= '0;
      ring_active_count <= '0;
    end else begin
      ring_status_word  <= held_data.status_word;
      ring_void_count   <= held_data.void_count;
      ring_drop_count   <= held_data.drop_count;
      ring_active_count <= held_data.active_count;
    end
  end

endmodule
