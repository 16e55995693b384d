// ------------------------------------------------------------------
// noise_floor_init.sv
// Noise-floor table initialization sequence
// ------------------------------------------------------------------

module noise_floor_init (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_update,
  input  logic        config_nf_init,
  input  logic        pipeline_quiet,
  input  logic [31:0] cfg_nf_start,
  output logic        init_busy,
  output logic        init_running,
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  input  logic        write_grant
);

  typedef enum logic [1:0] {
    INIT_WAIT_CONFIG,
    INIT_WAIT_QUIET,
    INIT_RUN,
    INIT_OFF
  } init_state_t;

  init_state_t init_state;
  logic        request;

  assign init_busy     = (init_state != INIT_OFF);
  assign init_running  = (init_state == INIT_WAIT_QUIET) | (init_state == INIT_RUN);
  assign write_request = (init_state == INIT_RUN);

  // After a compute reset the sequence waits for the first
  // configuration, which brings the ring's start value.
  assign request = config_nf_init | (config_update & (init_state == INIT_WAIT_CONFIG));

  // Take the start value with the request, because a later transfer
  // must not change it halfway through the table.
  logic value_clk;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 32'h0000_1000;
    end else begin
      write_data <= cfg_nf_start;
    end
  end

  init_state_t init_state_next;
  logic [7:0]  write_address_next;

  always_comb begin
    init_state_next    = init_state;
    write_address_next = write_address;
    if (request) begin
      init_state_next    = INIT_WAIT_QUIET;
      write_address_next = 8'd0;
    end else begin
      case (init_state)
        INIT_WAIT_QUIET: begin
          if (pipeline_quiet) begin
            init_state_next = INIT_RUN;
          end
        end
        INIT_RUN: begin
          if (write_grant) begin
            write_address_next = write_address + 8'd1;
            if (write_address == 8'd255) begin
              init_state_next = INIT_OFF;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state    <= INIT_WAIT_CONFIG;
      write_address <= 8'd0;
    end else begin
      init_state    <= init_state_next;
      write_address <= write_address_next;
    end
  end

endmodule
