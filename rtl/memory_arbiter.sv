// ------------------------------------------------------------------
// memory_arbiter.sv
// Port sharing for the five memories and ring access
// ------------------------------------------------------------------

module memory_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             llr_request,
  input  logic             llr_write,
  input  logic [8:0]       llr_slot,
  input  logic [47:0]      llr_write_data,
  output logic [47:0]      llr_read_data,
  input  logic             nf_request,
  input  logic             nf_write,
  input  logic [7:0]       nf_address,
  input  logic [31:0]      nf_write_data,
  output logic [31:0]      nf_read_data,
  input  logic             record_read_request,
  input  logic [8:0]       record_read_slot,
  output logic [63:0]      record_read_data,
  input  logic             record_write_request,
  input  logic [8:0]       record_write_slot,
  input  logic [63:0]      record_write_data,
  output logic             record_write_grant,
  input  logic             clear_request,
  output logic             clear_grant,
  input  logic             init_request,
  input  logic [7:0]       init_address,
  input  logic [31:0]      init_data,
  output logic             init_grant,
  input  logic             mem_request,
  input  logic             mem_write,
  input  logic [2:0]       mem_select,
  input  logic [7:0]       mem_address,
  input  logic [63:0]      mem_write_data,
  input  logic             ring_write_allowed,
  output logic             mem_done,
  output logic             mem_refused,
  output logic [63:0]      mem_read_data,
  output logic             active,
  output logic [1:0]       rec_enable,
  output logic [1:0]       rec_write,
  output logic [1:0][7:0]  rec_address,
  output logic [1:0][63:0] rec_write_data,
  input  logic [1:0][63:0] rec_read_data,
  output logic [1:0]       llr_enable,
  output logic [1:0]       llr_bank_write,
  output logic [1:0][7:0]  llr_address,
  output logic [1:0][47:0] llr_bank_write_data,
  input  logic [1:0][47:0] llr_bank_read_data,
  output logic             nf_enable,
  output logic             nf_ram_write,
  output logic [7:0]       nf_ram_address,
  output logic [31:0]      nf_ram_write_data,
  input  logic [31:0]      nf_ram_read_data
);

  localparam logic [2:0] SELECT_NF = 3'd4;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_WAIT_PORT,
    RING_READ_WAIT,
    RING_READ_CAPTURE,
    RING_DONE
  } ring_state_t;

  ring_state_t ring_state;
  logic        ring_port_request;

  assign ring_port_request = (ring_state == RING_WAIT_PORT);

  // ----------------------------------------------------------------
  // Record banks: loader, intake, ring
  // ----------------------------------------------------------------

  logic [1:0] record_ring_grant;

  for (genvar bank = 0; bank < 2; bank++) begin : g_record
    logic loader_hit;
    logic intake_hit;
    logic ring_hit;

    assign loader_hit = record_read_request & (record_read_slot[8] == 1'(bank));
    assign intake_hit = record_write_request & (record_write_slot[8] == 1'(bank));
    assign ring_hit   = ring_port_request & (mem_select == 3'(bank));

    assign rec_enable[bank]        = loader_hit | intake_hit | ring_hit;
    assign record_ring_grant[bank] = ring_hit & !loader_hit & !intake_hit;

    always_comb begin
      if (loader_hit) begin
        rec_write[bank]      = 1'b0;
        rec_address[bank]    = record_read_slot[7:0];
        rec_write_data[bank] = record_write_data;
      end else if (intake_hit) begin
        rec_write[bank]      = 1'b1;
        rec_address[bank]    = record_write_slot[7:0];
        rec_write_data[bank] = record_write_data;
      end else begin
        rec_write[bank]      = mem_write;
        rec_address[bank]    = mem_address;
        rec_write_data[bank] = mem_write_data;
      end
    end
  end

  assign record_write_grant = record_write_request
                            & !(record_read_request & (record_read_slot[8] == record_write_slot[8]));

  // ----------------------------------------------------------------
  // LLR banks: statistics unit, intake clear, ring
  // ----------------------------------------------------------------

  logic [1:0] llr_ring_grant;

  for (genvar bank = 0; bank < 2; bank++) begin : g_llr
    logic statistics_hit;
    logic clear_hit;
    logic ring_hit;

    assign statistics_hit = llr_request & (llr_slot[8] == 1'(bank));
    assign clear_hit      = clear_request & (record_write_slot[8] == 1'(bank));
    assign ring_hit       = ring_port_request & (mem_select == 3'(bank + 2));

    assign llr_enable[bank]     = statistics_hit | clear_hit | ring_hit;
    assign llr_ring_grant[bank] = ring_hit & !statistics_hit & !clear_hit;

    always_comb begin
      if (statistics_hit) begin
        llr_bank_write[bank]      = llr_write;
        llr_address[bank]         = llr_slot[7:0];
        llr_bank_write_data[bank] = llr_write_data;
      end else if (clear_hit) begin
        llr_bank_write[bank]      = 1'b1;
        llr_address[bank]         = record_write_slot[7:0];
        llr_bank_write_data[bank] = 48'd0;
      end else begin
        llr_bank_write[bank]      = mem_write;
        llr_address[bank]         = mem_address;
        llr_bank_write_data[bank] = mem_write_data[47:0];
      end
    end
  end

  assign clear_grant = clear_request & !(llr_request & (llr_slot[8] == record_write_slot[8]));

  // ----------------------------------------------------------------
  // Noise-floor memory: statistics unit, initialization, ring
  // ----------------------------------------------------------------

  logic nf_ring_hit;
  logic nf_ring_grant;

  assign nf_ring_hit   = ring_port_request & (mem_select == SELECT_NF);
  assign nf_enable     = nf_request | init_request | nf_ring_hit;
  assign init_grant    = init_request & !nf_request;
  assign nf_ring_grant = nf_ring_hit & !nf_request & !init_request;

  always_comb begin
    if (nf_request) begin
      nf_ram_write      = nf_write;
      nf_ram_address    = nf_address;
      nf_ram_write_data = nf_write_data;
    end else if (init_request) begin
      nf_ram_write      = 1'b1;
      nf_ram_address    = init_address;
      nf_ram_write_data = init_data;
    end else begin
      nf_ram_write      = mem_write;
      nf_ram_address    = mem_address;
      nf_ram_write_data = mem_write_data[31:0];
    end
  end

  assign nf_read_data = nf_ram_read_data;

  // ----------------------------------------------------------------
  // Read data return
  // ----------------------------------------------------------------

  // Bank bits follow each read for the two cycles of read latency
  logic [1:0] llr_bank_delay;
  logic [1:0] record_bank_delay;
  logic [1:0] llr_bank_delay_next;
  logic [1:0] record_bank_delay_next;

  assign llr_bank_delay_next    = {llr_bank_delay[0], llr_slot[8]};
  assign record_bank_delay_next = {record_bank_delay[0], record_read_slot[8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_bank_delay    <= 2'd0;
      record_bank_delay <= 2'd0;
    end else begin
      llr_bank_delay    <= llr_bank_delay_next;
      record_bank_delay <= record_bank_delay_next;
    end
  end

  assign llr_read_data    = llr_bank_read_data[llr_bank_delay[1]];
  assign record_read_data = rec_read_data[record_bank_delay[1]];

  // ----------------------------------------------------------------
  // Ring access
  // ----------------------------------------------------------------

  logic ring_granted;
  logic ring_refuse;
  logic ring_capture;

  assign ring_granted = (|record_ring_grant) | (|llr_ring_grant) | nf_ring_grant;
  assign ring_refuse  = (mem_select > SELECT_NF) | (mem_write & !ring_write_allowed);
  assign ring_capture = (ring_state == RING_READ_CAPTURE);
  assign mem_done     = (ring_state == RING_DONE);

  ring_state_t ring_state_next;
  logic        mem_refused_next;

  always_comb begin
    ring_state_next  = ring_state;
    mem_refused_next = mem_refused;
    case (ring_state)
      RING_IDLE: begin
        if (mem_request) begin
          mem_refused_next = ring_refuse;
          ring_state_next  = ring_refuse ? RING_DONE : RING_WAIT_PORT;
        end
      end
      RING_WAIT_PORT: begin
        if (ring_granted) begin
          ring_state_next = mem_write ? RING_DONE : RING_READ_WAIT;
        end
      end
      RING_READ_WAIT: begin
        ring_state_next = RING_READ_CAPTURE;
      end
      RING_READ_CAPTURE: begin
        ring_state_next = RING_DONE;
      end
      default: begin
        ring_state_next = RING_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state  <= RING_IDLE;
      mem_refused <= 1'b0;
    end else begin
      ring_state  <= ring_state_next;
      mem_refused <= mem_refused_next;
    end
  end

  logic [63:0] ring_read_value;
  logic        ring_data_clk;

  always_comb begin
    case (mem_select)
      3'd0:    ring_read_value = rec_read_data[0];
      3'd1:    ring_read_value = rec_read_data[1];
      3'd2:    ring_read_value = {16'd0, llr_bank_read_data[0]};
      3'd3:    ring_read_value = {16'd0, llr_bank_read_data[1]};
      default: ring_read_value = {32'd0, nf_ram_read_data};
    endcase
  end

  clock_gate u_ring_data_gate (
    .clk         (clk),
    .enable      (ring_capture),
    .test_enable (scan_en),
    .gated_clk   (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read_data <= '0;
    end else begin
      mem_read_data <= ring_read_value;
    end
  end

  // ----------------------------------------------------------------
  // Clock demand
  // ----------------------------------------------------------------

  // A ring access that runs, or a bank bit still moving down its delay
  assign active = (ring_state != RING_IDLE)
                | (llr_bank_delay_next != llr_bank_delay)
                | (record_bank_delay_next != record_bank_delay);

endmodule
