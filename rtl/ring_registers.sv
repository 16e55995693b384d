// ------------------------------------------------------------------
// ring_registers.sv
// Ring frame decode, forwarding and slave registers
// ------------------------------------------------------------------

module ring_registers #(
  parameter int LANES = 6
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        control_halt,
  output logic [3:0]  control_shift,
  output logic [31:0] gains,
  output logic [31:0] upper,
  output logic [31:0] lower,
  output logic [15:0] dwell,
  output logic [31:0] nf_start,
  output logic [7:0]  noise_code,
  output logic        config_written,
  output logic        command_restart,
  output logic        command_nf_init,
  input  logic [31:0] status_word,
  input  logic [31:0] void_count,
  input  logic [31:0] drop_count,
  input  logic [9:0]  active_count,
  output logic        mem_start,
  output logic        mem_start_write,
  output logic [10:0] mem_addr,
  output logic [63:0] mem_wdata,
  input  logic        mem_busy,
  input  logic        mem_done,
  input  logic        mem_refused,
  input  logic [63:0] mem_rdata
);

  localparam logic [1:0] COMMAND_READ     = 2'd0;
  localparam logic [1:0] COMMAND_WRITE    = 2'd1;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd2;
  localparam logic [1:0] COMMAND_ERROR    = 2'd3;

  localparam logic [5:0] ADDRESS_ID           = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL      = 6'h01;
  localparam logic [5:0] ADDRESS_COMMAND      = 6'h02;
  localparam logic [5:0] ADDRESS_GAINS        = 6'h03;
  localparam logic [5:0] ADDRESS_UPPER        = 6'h04;
  localparam logic [5:0] ADDRESS_LOWER        = 6'h05;
  localparam logic [5:0] ADDRESS_DWELL        = 6'h06;
  localparam logic [5:0] ADDRESS_NF_START     = 6'h07;
  localparam logic [5:0] ADDRESS_NOISE_CODE   = 6'h08;
  localparam logic [5:0] ADDRESS_STATUS       = 6'h10;
  localparam logic [5:0] ADDRESS_VOID_COUNT   = 6'h11;
  localparam logic [5:0] ADDRESS_DROP_COUNT   = 6'h12;
  localparam logic [5:0] ADDRESS_ACTIVE_COUNT = 6'h13;
  localparam logic [5:0] ADDRESS_MEM_ADDR     = 6'h18;
  localparam logic [5:0] ADDRESS_MEM_WDATA_LO = 6'h19;
  localparam logic [5:0] ADDRESS_MEM_WDATA_HI = 6'h1A;
  localparam logic [5:0] ADDRESS_MEM_COMMAND  = 6'h1B;
  localparam logic [5:0] ADDRESS_MEM_RDATA_LO = 6'h1C;
  localparam logic [5:0] ADDRESS_MEM_RDATA_HI = 6'h1D;
  localparam logic [5:0] ADDRESS_MEM_STATUS   = 6'h1E;

  localparam logic [7:0]  LANE_COUNT = 8'(LANES);
  localparam logic [15:0] ID_BLOCK   = 16'h5350;

  // Revision of the block, ID[7:0]
  localparam logic [7:0]  REVISION   = 8'h01;

  logic [7:0] revision;

  revision_cells #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // ----------------------------------------------------------------
  // Quiet time after reset
  // ----------------------------------------------------------------

  // Frames are dropped for two cycles out of reset. With the two
  // synchronizer stages this makes the four-cycle quiet time.
  logic [1:0] quiet_count;
  logic       quiet_done;

  assign quiet_done = (quiet_count == 2'd2);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      quiet_count <= 2'd0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // ----------------------------------------------------------------
  // Frame decode
  // ----------------------------------------------------------------

  logic [1:0]  frame_command;
  logic [13:0] frame_address;
  logic [31:0] frame_data;
  logic        frame_accepted;
  logic        frame_access;
  logic        frame_write;
  logic [5:0]  register_index;

  assign frame_command  = ring_in_data[47:46];
  assign frame_address  = ring_in_data[45:32];
  assign frame_data     = ring_in_data[31:0];
  assign frame_accepted = ring_in_valid & quiet_done;
  assign frame_access   = frame_accepted
                        & (frame_address[13:6] == 8'd0)
                        & ((frame_command == COMMAND_READ) | (frame_command == COMMAND_WRITE));
  assign frame_write    = frame_access & (frame_command == COMMAND_WRITE);
  assign register_index = frame_address[5:0];

  // Register map
  logic        register_mapped;
  logic        register_writable;
  logic [31:0] register_value;

  always_comb begin
    register_mapped   = 1'b1;
    register_writable = 1'b0;
    register_value    = 32'd0;
    case (register_index)
      ADDRESS_ID: begin
        register_value = {ID_BLOCK, LANE_COUNT, revision};
      end
      ADDRESS_CONTROL: begin
        register_writable = 1'b1;
        register_value    = {24'd0, control_shift, 3'd0, control_halt};
      end
      ADDRESS_COMMAND: begin
        register_writable = 1'b1;
      end
      ADDRESS_GAINS: begin
        register_writable = 1'b1;
        register_value    = gains;
      end
      ADDRESS_UPPER: begin
        register_writable = 1'b1;
        register_value    = upper;
      end
      ADDRESS_LOWER: begin
        register_writable = 1'b1;
        register_value    = lower;
      end
      ADDRESS_DWELL: begin
        register_writable = 1'b1;
        register_value    = {16'd0, dwell};
      end
      ADDRESS_NF_START: begin
        register_writable = 1'b1;
        register_value    = nf_start;
      end
      ADDRESS_NOISE_CODE: begin
        register_writable = 1'b1;
        register_value    = {24'd0, noise_code};
      end
      ADDRESS_STATUS: begin
        register_value = status_word;
      end
      ADDRESS_VOID_COUNT: begin
        register_value = void_count;
      end
      ADDRESS_DROP_COUNT: begin
        register_value = drop_count;
      end
      ADDRESS_ACTIVE_COUNT: begin
        register_value = {22'd0, active_count};
      end
      ADDRESS_MEM_ADDR: begin
        register_writable = 1'b1;
        register_value    = {21'd0, mem_addr};
      end
      ADDRESS_MEM_WDATA_LO: begin
        register_writable = 1'b1;
        register_value    = mem_wdata[31:0];
      end
      ADDRESS_MEM_WDATA_HI: begin
        register_writable = 1'b1;
        register_value    = mem_wdata[63:32];
      end
      ADDRESS_MEM_COMMAND: begin
        register_writable = !mem_busy;
      end
      ADDRESS_MEM_RDATA_LO: begin
        register_value = mem_rdata[31:0];
      end
      ADDRESS_MEM_RDATA_HI: begin
        register_value = mem_rdata[63:32];
      end
      ADDRESS_MEM_STATUS: begin
        register_value = {29'd0, mem_refused, mem_done, mem_busy};
      end
      default: begin
        register_mapped = 1'b0;
      end
    endcase
  end

  // Write strobes
  logic register_write;

  assign register_write  = frame_write & register_mapped & register_writable;
  assign config_written  = register_write
                         & (register_index >= ADDRESS_CONTROL)
                         & (register_index <= ADDRESS_NOISE_CODE);
  assign command_restart = register_write & (register_index == ADDRESS_COMMAND) & frame_data[0];
  assign command_nf_init = register_write & (register_index == ADDRESS_COMMAND) & frame_data[1];
  assign mem_start       = register_write & (register_index == ADDRESS_MEM_COMMAND) & (frame_data[1:0] != 2'd0);
  assign mem_start_write = frame_data[1];

  // ----------------------------------------------------------------
  // Response and forwarding
  // ----------------------------------------------------------------

  logic [47:0] frame_out;

  always_comb begin
    frame_out = ring_in_data;
    if (frame_access) begin
      if (!register_mapped) begin
        frame_out = {COMMAND_ERROR, frame_address, frame_data};
      end else if (frame_write && !register_writable) begin
        frame_out = {COMMAND_ERROR, frame_address, frame_data};
      end else if (frame_write) begin
        frame_out = {COMMAND_RESPONSE, frame_address, frame_data};
      end else begin
        frame_out = {COMMAND_RESPONSE, frame_address, register_value};
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= frame_accepted;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (frame_accepted),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= frame_out;
    end
  end

  // ----------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------

  logic control_write;
  logic gains_write;
  logic upper_write;
  logic lower_write;
  logic dwell_write;
  logic nf_start_write;
  logic noise_code_write;
  logic control_clk;
  logic gains_clk;
  logic upper_clk;
  logic lower_clk;
  logic dwell_clk;
  logic nf_start_clk;
  logic noise_code_clk;

  assign control_write    = register_write & (register_index == ADDRESS_CONTROL);
  assign gains_write      = register_write & (register_index == ADDRESS_GAINS);
  assign upper_write      = register_write & (register_index == ADDRESS_UPPER);
  assign lower_write      = register_write & (register_index == ADDRESS_LOWER);
  assign dwell_write      = register_write & (register_index == ADDRESS_DWELL);
  assign nf_start_write   = register_write & (register_index == ADDRESS_NF_START);
  assign noise_code_write = register_write & (register_index == ADDRESS_NOISE_CODE);

  clock_gate u_control_gate (
    .clk         (ring_clk),
    .enable      (control_write),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_halt  <= 1'b0;
      control_shift <= 4'd8;
    end else begin
      control_halt  <= frame_data[0];
      control_shift <= frame_data[7:4];
    end
  end

  clock_gate u_gains_gate (
    .clk         (ring_clk),
    .enable      (gains_write),
    .test_enable (scan_en),
    .gated_clk   (gains_clk)
  );

  always_ff @(posedge gains_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      gains <= 32'h0120_0100;
    end else begin
      gains <= frame_data;
    end
  end

  clock_gate u_upper_gate (
    .clk         (ring_clk),
    .enable      (upper_write),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      upper <= 32'h0001_0000;
    end else begin
      upper <= frame_data;
    end
  end

  clock_gate u_lower_gate (
    .clk         (ring_clk),
    .enable      (lower_write),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      lower <= 32'hFFFF_0000;
    end else begin
      lower <= frame_data;
    end
  end

  clock_gate u_dwell_gate (
    .clk         (ring_clk),
    .enable      (dwell_write),
    .test_enable (scan_en),
    .gated_clk   (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dwell <= 16'h0010;
    end else begin
      dwell <= frame_data[15:0];
    end
  end

  clock_gate u_nf_start_gate (
    .clk         (ring_clk),
    .enable      (nf_start_write),
    .test_enable (scan_en),
    .gated_clk   (nf_start_clk)
  );

  always_ff @(posedge nf_start_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      nf_start <= 32'h0000_1000;
    end else begin
      nf_start <= frame_data;
    end
  end

  clock_gate u_noise_code_gate (
    .clk         (ring_clk),
    .enable      (noise_code_write),
    .test_enable (scan_en),
    .gated_clk   (noise_code_clk)
  );

  always_ff @(posedge noise_code_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      noise_code <= 8'h53;
    end else begin
      noise_code <= frame_data[7:0];
    end
  end

  // ----------------------------------------------------------------
  // Indirect access registers
  // ----------------------------------------------------------------

  logic        mem_addr_write;
  logic        mem_wdata_low_write;
  logic        mem_wdata_high_write;
  logic        mem_addr_clk;
  logic        mem_wdata_low_clk;
  logic        mem_wdata_high_clk;
  logic [31:0] mem_wdata_low;
  logic [31:0] mem_wdata_high;

  assign mem_wdata = {mem_wdata_high, mem_wdata_low};

  assign mem_addr_write       = register_write & (register_index == ADDRESS_MEM_ADDR);
  assign mem_wdata_low_write  = register_write & (register_index == ADDRESS_MEM_WDATA_LO);
  assign mem_wdata_high_write = register_write & (register_index == ADDRESS_MEM_WDATA_HI);

  clock_gate u_mem_addr_gate (
    .clk         (ring_clk),
    .enable      (mem_addr_write),
    .test_enable (scan_en),
    .gated_clk   (mem_addr_clk)
  );

  always_ff @(posedge mem_addr_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mem_addr <= '0;
    end else begin
      mem_addr <= frame_data[10:0];
    end
  end

  clock_gate u_mem_wdata_low_gate (
    .clk         (ring_clk),
    .enable      (mem_wdata_low_write),
    .test_enable (scan_en),
    .gated_clk   (mem_wdata_low_clk)
  );

  always_ff @(posedge mem_wdata_low_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mem_wdata_low <= '0;
    end else begin
      mem_wdata_low <= frame_data;
    end
  end

  clock_gate u_mem_wdata_high_gate (
    .clk         (ring_clk),
    .enable      (mem_wdata_high_write),
    .test_enable (scan_en),
    .gated_clk   (mem_wdata_high_clk)
  );

  always_ff @(posedge mem_wdata_high_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mem_wdata_high <= '0;
    end else begin
      mem_wdata_high <= frame_data;
    end
  end

endmodule
