// ------------------------------------------------------------------
// memory_access_crossing.sv
// Indirect memory access handshake between the clocks
// ------------------------------------------------------------------

module memory_access_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        compute_settled,
  input  logic        mem_start,
  input  logic        mem_start_write,
  input  logic [10:0] mem_addr,
  input  logic [63:0] mem_wdata,
  output logic        mem_busy,
  output logic        mem_done,
  output logic        mem_refused,
  output logic [63:0] mem_rdata,
  output logic        mem_request,
  output logic        mem_write,
  output logic [2:0]  mem_select,
  output logic [7:0]  mem_address,
  output logic [63:0] mem_write_data,
  input  logic        mem_complete,
  input  logic        mem_complete_refused,
  input  logic [63:0] mem_complete_data
);

  typedef struct packed {
    logic        write;
    logic [2:0]  select;
    logic [7:0]  address;
    logic [63:0] write_data;
  } access_word_t;

  typedef struct packed {
    logic        refused;
    logic [63:0] read_data;
  } result_word_t;

  access_word_t access_data;
  result_word_t result_data;
  logic         request;
  logic         acknowledge;

  // ----------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_LOADED,
    RING_REQUEST,
    RING_RELEASE
  } ring_state_t;

  ring_state_t ring_state;
  logic        acknowledge_ring;
  logic        select_valid;
  logic        ring_launch;
  logic        result_refused;
  logic        result_write;

  sync_bit u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  assign select_valid = (mem_addr[10:8] <= 3'd4);
  assign ring_launch  = mem_start & select_valid & (ring_state == RING_IDLE);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state     <= RING_IDLE;
      request        <= 1'b0;
      mem_busy       <= 1'b0;
      mem_done       <= 1'b0;
      mem_refused    <= 1'b0;
      result_refused <= 1'b0;
      result_write   <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (mem_start) begin
            mem_done    <= 1'b0;
            mem_refused <= !select_valid;
            mem_busy    <= select_valid;
          end
          if (ring_launch) begin
            ring_state   <= RING_LOADED;
            result_write <= mem_start_write;
          end
        end
        RING_LOADED: begin
          // The previous handshake may still be ending after a ring reset
          if (!acknowledge_ring) begin
            ring_state <= RING_REQUEST;
            request    <= 1'b1;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_ring) begin
            ring_state     <= RING_RELEASE;
            request        <= 1'b0;
            result_refused <= result_data.refused;
          end
        end
        default: begin
          if (!acknowledge_ring) begin
            ring_state  <= RING_IDLE;
            mem_busy    <= 1'b0;
            mem_done    <= !result_refused;
            mem_refused <= result_refused;
          end
        end
      endcase
    end
  end

  // Access data has no reset, to avoid changing it on a ring reset
  // while the compute side may be sampling it.
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (ring_clk),
    .enable      (ring_launch),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_data.write      <= mem_start_write;
    access_data.select     <= mem_addr[10:8];
    access_data.address    <= mem_addr[7:0];
    access_data.write_data <= mem_wdata;
  end

  // Read data of a successful read
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = (ring_state == RING_REQUEST)
                    & acknowledge_ring
                    & !result_write
                    & !result_data.refused;

  clock_gate u_rdata_gate (
    .clk         (ring_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mem_rdata <= '0;
    end else begin
      mem_rdata <= result_data.read_data;
    end
  end

  // ----------------------------------------------------------------
  // Compute side
  // ----------------------------------------------------------------

  logic request_compute;
  logic capture;
  logic withdrawn;
  logic answer;

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_compute)
  );

  // A request withdrawn by a ring reset gets no acknowledge. Otherwise
  // its late answer would be taken for the next request. No request is
  // taken until the ring side can no longer be taking an answer from
  // before a compute reset, so the result data stays unchanged then.
  assign capture = request_compute & !acknowledge & !mem_request & compute_settled;
  assign answer  = mem_request & mem_complete & !withdrawn & request_compute;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_request <= 1'b0;
      withdrawn   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (capture) begin
        mem_request <= 1'b1;
      end else if (mem_complete) begin
        mem_request <= 1'b0;
      end
      if (mem_request && !mem_complete && !request_compute) begin
        withdrawn <= 1'b1;
      end else if (!mem_request || mem_complete) begin
        withdrawn <= 1'b0;
      end
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_compute) begin
        acknowledge <= 1'b0;
      end
    end
  end

  logic fields_clk;

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write      <= 1'b0;
      mem_select     <= '0;
      mem_address    <= '0;
      mem_write_data <= '0;
    end else begin
      mem_write      <= access_data.write;
      mem_select     <= access_data.select;
      mem_address    <= access_data.address;
      mem_write_data <= access_data.write_data;
    end
  end

  // Result data has no reset, for the same reason as the access data
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data.refused   <= mem_complete_refused;
    result_data.read_data <= mem_complete_data;
  end

endmodule
