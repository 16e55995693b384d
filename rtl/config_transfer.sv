// ------------------------------------------------------------------
// config_transfer.sv
// Configuration handshake from the ring to the compute clock
// ------------------------------------------------------------------

module config_transfer (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_halt,
  input  logic [3:0]  ring_shift,
  input  logic [31:0] ring_gains,
  input  logic [31:0] ring_upper,
  input  logic [31:0] ring_lower,
  input  logic [15:0] ring_dwell,
  input  logic [31:0] ring_nf_start,
  input  logic [7:0]  ring_noise_code,
  input  logic        config_written,
  input  logic        command_restart,
  input  logic        command_nf_init,
  output logic        cfg_halt,
  output logic [3:0]  cfg_shift,
  output logic [15:0] cfg_k1,
  output logic [15:0] cfg_k2,
  output logic [31:0] cfg_upper,
  output logic [31:0] cfg_lower,
  output logic [15:0] cfg_dwell,
  output logic [31:0] cfg_nf_start,
  output logic [7:0]  cfg_noise_code,
  output logic        config_update,
  output logic        config_restart,
  output logic        config_nf_init
);

  typedef struct packed {
    logic        halt;
    logic [3:0]  shift;
    logic [31:0] gains;
    logic [31:0] upper;
    logic [31:0] lower;
    logic [15:0] dwell;
    logic [31:0] nf_start;
    logic [7:0]  noise_code;
    logic        restart;
    logic        nf_init;
  } config_word_t;

  config_word_t held_data;
  logic         request;
  logic         acknowledge;
  logic         compute_wants_config;

  // ----------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_LOADED,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  send_state_t send_state;
  logic        acknowledge_ring;
  logic        wants_config_ring;
  logic        changed;
  logic        restart_pending;
  logic        nf_init_pending;
  logic        send_start;

  sync_bit u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  sync_bit u_wants_config_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (compute_wants_config),
    .data_out (wants_config_ring)
  );

  assign send_start = (send_state == SEND_IDLE)
                    & !acknowledge_ring
                    & (changed | wants_config_ring);

  // A ring reset sets changed to send the defaults at once.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      changed         <= 1'b1;
      restart_pending <= 1'b0;
      nf_init_pending <= 1'b0;
    end else begin
      changed         <= config_written | (changed & !send_start);
      restart_pending <= !send_start & (restart_pending | command_restart);
      nf_init_pending <= !send_start & (nf_init_pending | command_nf_init);
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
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
          if (acknowledge_ring) begin
            send_state <= SEND_RELEASE;
            request    <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_ring) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // Held data has no reset, to avoid changing it on a ring reset while
  // the compute side may be sampling it.
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (send_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data.halt       <= ring_halt;
    held_data.shift      <= ring_shift;
    held_data.gains      <= ring_gains;
    held_data.upper      <= ring_upper;
    held_data.lower      <= ring_lower;
    held_data.dwell      <= ring_dwell;
    held_data.nf_start   <= ring_nf_start;
    held_data.noise_code <= ring_noise_code;
    held_data.restart    <= restart_pending | command_restart;
    held_data.nf_init    <= nf_init_pending | command_nf_init;
  end

  // ----------------------------------------------------------------
  // Compute side
  // ----------------------------------------------------------------

  logic request_compute;
  logic capture;

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_compute)
  );

  assign capture = request_compute & !acknowledge;

  // A compute reset asks the ring side for the registers again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge          <= 1'b0;
      compute_wants_config <= 1'b1;
      config_update        <= 1'b0;
      config_restart       <= 1'b0;
      config_nf_init       <= 1'b0;
    end else begin
      acknowledge          <= request_compute;
      compute_wants_config <= compute_wants_config & !capture;
      config_update        <= capture;
      config_restart       <= capture & held_data.restart;
      config_nf_init       <= capture & held_data.nf_init;
    end
  end

  logic shift_over;
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Shift values over 8 act as 8
  assign shift_over = held_data.shift > 4'd8;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_halt       <= 1'b0;
      cfg_shift      <= 4'd8;
      cfg_k1         <= 16'h0100;
      cfg_k2         <= 16'h0120;
      cfg_upper      <= 32'h0001_0000;
      cfg_lower      <= 32'hFFFF_0000;
      cfg_dwell      <= 16'h0010;
      cfg_nf_start   <= 32'h0000_1000;
      cfg_noise_code <= 8'h53;
    end else begin
      cfg_halt       <= held_data.halt;
      cfg_shift      <= shift_over ? 4'd8 : held_data.shift;
      cfg_k1         <= held_data.gains[15:0];
      cfg_k2         <= held_data.gains[31:16];
      cfg_upper      <= held_data.upper;
      cfg_lower      <= held_data.lower;
      cfg_dwell      <= held_data.dwell;
      cfg_nf_start   <= held_data.nf_start;
      cfg_noise_code <= held_data.noise_code;
    end
  end

endmodule
