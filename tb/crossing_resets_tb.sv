// ------------------------------------------------------------------
// crossing_resets_tb.sv
// Compute resets against the clock crossings, at many phases of the
// ring clock
// ------------------------------------------------------------------

// The bench drives the block at its ports alone and meets the status
// snapshot and the memory access crossing with compute resets at many
// phases of ring_clk. Its outcomes at the ports are those of the
// interface specification (section 2.2 and section 3.2, row 31). The
// hold check of crossing_holds.sv, bound into the crossings, judges
// what the ports cannot show in a simulation without delays: that no
// data register of a crossing changes while the other side can take
// it (Block Specification, section 9.2).

module crossing_resets_tb;

  import ring_register_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MIN_RESET_CYCLES = 4;
  localparam int QUIET_CYCLES     = 4;
  localparam int STATUS_AGE       = 16;
  localparam int POLL_LIMIT       = 400;
  localparam int PHASE_RESETS     = 200;
  localparam int PHASE_GAP        = 20;
  localparam int ACCESS_OFFSETS   = 64;
  localparam int LIMIT_NS         = 20_000_000;

  localparam logic [7:0] WORD  = 8'd90;
  localparam logic [7:0] GUARD = 8'd0;

  // ----------------------------------------------------------------
  // Clocks and design ports
  // ----------------------------------------------------------------

  real         clock_period_ns = 7.3;
  real         ring_period_ns = 50.0;
  real         ring_offset_ns = 11.3;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  logic [7:0]  scan_out;
  logic        cand_ready;
  logic        vrd_valid;
  logic [63:0] vrd_data;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = 48'd0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  sprt_verifier dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .smp_valid      (1'b0),
    .smp_epoch      (1'b0),
    .smp_data       (16'd0),
    .cand_valid     (1'b0),
    .cand_data      (64'd0),
    .cand_ready     (cand_ready),
    .vrd_valid      (vrd_valid),
    .vrd_data       (vrd_data),
    .vrd_ready      (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", clock_period_ns)) begin
      $display("clk period %0.3f ns", clock_period_ns);
    end
    forever begin
      #(clock_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off the compute grid, as in the top-level
  // testbench.
  initial begin
    #(ring_offset_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(LIMIT_NS * 1ns);
    fail("watchdog: the run did not finish");
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%0.1f ns)", message, $realtime);
    $fatal(1, "%s", message);
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  task automatic compute_reset_release(input int length);
    repeat (length) @(posedge clk);
    #(clock_period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic compute_reset(input int length);
    @(posedge clk);
    #(clock_period_ns / 4.0);
    rst_n = 1'b0;
    compute_reset_release(length);
  endtask

  task automatic ring_drive_point();
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
  endtask

  task automatic ring_idle(input int count);
    repeat (count) begin
      ring_drive_point();
      ring_in_valid = 1'b0;
    end
  endtask

  // Both resets well past their minimum, then the ring quiet time
  task automatic reset_both();
    @(posedge clk);
    #(clock_period_ns / 4.0);
    rst_n = 1'b0;
    ring_drive_point();
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    compute_reset_release(1);
    ring_drive_point();
    ring_rst_n = 1'b1;
    ring_idle(QUIET_CYCLES - 1);
  endtask

  // ----------------------------------------------------------------
  // Ring access
  // ----------------------------------------------------------------

  task automatic ring_access(input logic [47:0] frame, output logic [47:0] response);
    ring_drive_point();
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    ring_idle(1);
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1) fail($sformatf("no answer to ring frame %h", frame));
    response = ring_out_data;
  endtask

  task automatic ring_read(input logic [13:0] address, output logic [31:0] data);
    logic [47:0] response;

    ring_access(make_frame(COMMAND_READ, address, 32'd0), response);
    if (frame_command(response) != COMMAND_RESPONSE || frame_address(response) != address) begin
      fail($sformatf("read of register %h answered with %h", address, response));
    end
    data = frame_data(response);
  endtask

  task automatic ring_write(input logic [13:0] address, input logic [31:0] data);
    logic [47:0] response;

    ring_access(make_frame(COMMAND_WRITE, address, data), response);
    if (response != make_frame(COMMAND_RESPONSE, address, data)) begin
      fail($sformatf("write of %h to register %h answered with %h", data, address, response));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int          polls;

    ring_idle(STATUS_AGE);
    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > POLL_LIMIT) fail($sformatf("STATUS stayed at %h waiting for %s", status, what));
    end while (((status ^ value) & mask) != 32'd0);
  endtask

  task automatic wait_memory(output logic [31:0] status);
    int polls;

    polls = 0;
    do begin
      ring_read(ADDRESS_MEM_STATUS, status);
      polls++;
      if (polls > POLL_LIMIT) fail($sformatf("MEM_STATUS stayed at %h", status));
    end while ((status & (MEM_STATUS_DONE | MEM_STATUS_REFUSED)) == 32'd0);
    if ((status & MEM_STATUS_DONE) != 32'd0 && (status & MEM_STATUS_REFUSED) != 32'd0) begin
      fail($sformatf("MEM_STATUS %h shows both DONE and REFUSED", status));
    end
  endtask

  task automatic memory_read(input logic [7:0] word, output logic [63:0] value);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;

    ring_write(ADDRESS_MEM_ADDR, mem_address(MEMORY_REC_BANK0, word));
    ring_write(ADDRESS_MEM_COMMAND, MEM_COMMAND_READ);
    wait_memory(status);
    if ((status & MEM_STATUS_REFUSED) != 32'd0) fail($sformatf("read of word %0d was refused", word));
    ring_read(ADDRESS_MEM_RDATA_LO, low);
    ring_read(ADDRESS_MEM_RDATA_HI, high);
    value = {high, low};
  endtask

  task automatic memory_setup(input logic [7:0] word, input logic [63:0] value);
    ring_write(ADDRESS_MEM_ADDR, mem_address(MEMORY_REC_BANK0, word));
    ring_write(ADDRESS_MEM_WDATA_LO, value[31:0]);
    ring_write(ADDRESS_MEM_WDATA_HI, value[63:32]);
  endtask

  task automatic memory_write(input logic [7:0] word, input logic [63:0] value);
    logic [31:0] status;

    memory_setup(word, value);
    ring_write(ADDRESS_MEM_COMMAND, MEM_COMMAND_WRITE);
    wait_memory(status);
    if ((status & MEM_STATUS_REFUSED) != 32'd0) fail($sformatf("write of word %0d under HALT was refused", word));
  endtask

  task automatic wait_halted_idle(input string what);
    wait_status(STATUS_HALTED | STATUS_IDLE | STATUS_INIT_BUSY, STATUS_HALTED | STATUS_IDLE, what);
  endtask

  // ----------------------------------------------------------------
  // Scenes
  // ----------------------------------------------------------------

  // Compute reset at an offset after the frame of an indirect write
  // under HALT, so that the reset meets the access, its answer or the
  // ring side's taking of it. The access ends done or refused, and the
  // word then holds its old or its written value.
  task automatic reset_in_access(input int offset, inout logic [63:0] current);
    logic [47:0] frame;
    logic [47:0] response;
    logic [63:0] written;
    logic [63:0] value;
    logic [31:0] status;

    written = {32'h5A5A_0000 | 32'(offset), 32'hF0F0_0000 | 32'(offset)};
    memory_setup(WORD, written);
    frame = make_frame(COMMAND_WRITE, ADDRESS_MEM_COMMAND, MEM_COMMAND_WRITE);
    fork
      ring_access(frame, response);
      begin
        do @(posedge ring_clk); while (!(ring_in_valid === 1'b1 && ring_in_data === frame));
        repeat (offset) @(posedge clk);
        compute_reset(MIN_RESET_CYCLES + offset % 5);
      end
    join
    if (response != make_frame(COMMAND_RESPONSE, ADDRESS_MEM_COMMAND, MEM_COMMAND_WRITE)) begin
      fail($sformatf("MEM_COMMAND answered with %h", response));
    end
    wait_memory(status);
    wait_halted_idle("HALT and the initialization after the compute reset");
    memory_read(WORD, value);
    if (value != current && value != written) begin
      fail($sformatf("compute reset %0d cycles after a memory write: word reads %h, before %h, written %h",
                     offset, value, current, written));
    end
    current = value;
  endtask

  // Compute resets of 4 to 8 cycles asserted at phases spread evenly
  // over one ring period, while the status snapshot repeats. HALT is
  // in force, so the word that the compute side holds before each
  // reset (HALTED set) differs from the one in reset (HALTED clear).
  task automatic reset_at_phases(input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge ring_clk);
      #(ring_period_ns * real'(index) / real'(count));
      rst_n = 1'b0;
      compute_reset_release(MIN_RESET_CYCLES + index % 5);
      ring_idle(PHASE_GAP);
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    logic [63:0] current;
    logic [63:0] guard;
    logic [63:0] value;

    repeat (4) @(posedge ring_clk);
    reset_both();
    wait_status(STATUS_INIT_BUSY, 32'd0, "the initialization after both resets");
    ring_write(ADDRESS_CONTROL, reset_value(ADDRESS_CONTROL) | CONTROL_HALT);
    wait_halted_idle("HALT to take effect");
    guard = 64'h0123_4567_89AB_CDEF;
    current = 64'h1111_2222_3333_4444;
    memory_write(GUARD, guard);
    memory_write(WORD, current);

    $display("crossing resets: compute reset in each of %0d clk cycles after an indirect write", ACCESS_OFFSETS);
    for (int offset = 0; offset < ACCESS_OFFSETS; offset++) begin
      reset_in_access(offset, current);
    end
    memory_read(GUARD, value);
    if (value != guard) fail($sformatf("compute resets in indirect writes changed word %0d to %h", GUARD, value));

    $display("crossing resets: %0d compute resets at phases of the ring clock", PHASE_RESETS);
    reset_at_phases(PHASE_RESETS);
    wait_halted_idle("HALT and the initialization after the compute resets");

    $display("BENCH PASS");
    $finish;
  end

endmodule
